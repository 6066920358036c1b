Cell count against the plan
===========================

Run ``route-2`` placed 63,573 cells, taps aside (the count of ``signoff-1``), against the
requirements' estimate of 37,000, and its synthesized netlist has 55,418 cells. The first synthesis
had given about 39,000 at 64 correlators. This record finds where the difference comes from. Every count below is of standard
cells without the seven SRAMs, at 64 correlators unless stated, and cell areas are from the typical
Liberty.

The flow's own synthesis report for ``route-2`` and that of the generic script at 96 correlators
read as follows. Both are yosys ``stat`` tables, whose totals include the seven SRAMs.

::

    === design hierarchy ===
        55425 2.38E+06 columbine_dcr
          356 3.21E+03   correlator$columbine_dcr.u_corr_bank.group[0].lane[0].u_correlator
       Chip area for top module '\columbine_dcr': 2375307.474000

        47604 5.33E+05 cells
          276  3024.15   correlator$columbine_dcr.u_corr_bank.group[0].lane[0].u_correlator

The flow maps with:

::

    abc -script /opt/orfs/flow/scripts/abc_area.script -liberty .../sky130_fd_sc_hd__tt_025C_1v80.lib ...
      -constr .../abc.constr -D 6600

Cause
-----

The first synthesis used yosys's generic script, which reproduces its counts exactly (47,604 cells
flattened and 48,126 with hierarchy at 96 correlators, SRAMs included) on the RTL of commit 50d3ff0:

::

    read_liberty -lib sky130_fd_sc_hd__tt_025C_1v80.lib (and the two SRAM views)
    read_slang -D SYNTHESIS --top columbine_dcr -G NUM_CORRELATORS=64 rtl/*.sv
    setattr -unset init
    synth -top columbine_dcr -flatten
    dfflibmap -liberty sky130_fd_sc_hd__tt_025C_1v80.lib
    abc -liberty sky130_fd_sc_hd__tt_025C_1v80.lib
    opt_clean
    stat -liberty sky130_fd_sc_hd__tt_025C_1v80.lib

With hierarchy, ``read_slang`` also takes ``--keep-hierarchy`` and ``synth`` runs without
``-flatten``.

The flow's variants were run with the flow's own synthesis targets (``make -f $FLOW_HOME/Makefile
DESIGN_CONFIG=flow/config.mk ... do-yosys-canonicalize do-yosys``) in a separate work directory, with
the overrides named in the table. Its unchanged run gives the netlist of ``route-2``, identical
apart from source paths.

.. list-table::
   :header-rows: 1

   * - Synthesis at 64 correlators
     - RTL
     - Cells
     - Change
     - Cell area (um2)
   * - generic script, flattened
     - 50d3ff0
     - 39,131
     -
     - 435,395
   * - generic script, flattened
     - route-2
     - 38,874
     - -257
     - 435,506
   * - flow, ``SYNTH_HIERARCHICAL=0``, yosys's Brent-Kung adders (``SYNTH_OPERATIONS_ARGS`` with an
       empty map)
     - route-2
     - 52,724
     - +13,850
     - 454,874
   * - flow, ``SYNTH_HIERARCHICAL=0``
     - route-2
     - 53,286
     - +562
     - 456,205
   * - flow as configured (route-2's netlist)
     - route-2
     - 55,418
     - +2,132
     - 477,364

The RTL of ``route-2`` is that of the freeze, commit 7645c4c. The step from the generic script to the
flow's is almost entirely ABC's. A hand-written copy of the flow's synthesis steps (tie cells, buffers
on feedthroughs, the flow's dont-use list), flattened, gives 52,387 cells with ``abc_area.script``
and 38,681 with yosys's default ABC mapping in its place. The script maps with ``map``, then buffers
and sizes for the 6.6 ns target, and leaves many small cells. Against the generic script it has
8,253 more nand2_1, 6,162 more inv_1, 4,448 more o21ai_0 and 2,001 clkbuf_1, and 1,942 fewer mux2_1,
1,743 fewer a21oi_1 and 1,057 fewer xnor2_1. The count grows by 36% and the area by 4.4%.

Keeping one module for each unit instance costs 2,132 cells with the flow's script but only 196 with
the generic one (39,070 with hierarchy). By ``scripts/cell_count.tcl`` on the two hierarchical
netlists, the largest units change as follows.

.. list-table::
   :header-rows: 1

   * - Module
     - Generic script
     - Flow (route-2)
   * - ``correlator``, 64 instances
     - 17,664 (276 each)
     - 22,784 (356 each)
   * - ``trk_channel``, 4 instances
     - 6,064
     - 7,694
   * - ``mem_window``
     - 1,486
     - 4,387
   * - ``loop_filter``
     - 1,946
     - 3,180
   * - ``power_unit``
     - 2,059
     - 2,847
   * - ``reg_bank``
     - 1,538
     - 2,724
   * - ``acq_ctrl``
     - 1,811
     - 2,404
   * - ``region_match``
     - 600
     - 1,471
   * - all modules
     - 39,070
     - 55,418

Correction
----------

The design and the flow are unchanged. The plan's Size section now gives the planned size from
``route-2``, with the table of ``scripts/cell_count.tcl`` and the causes above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - placed cells, taps aside
     - about 37,000 (requirements' estimate)
     - 63,573 (59,217 logic, 4,356 antenna diodes)
   * - synthesized cells
     - about 39,000 (first synthesis, scaled to 64)
     - 55,418
   * - cells in a correlator
     - 277 (first synthesis)
     - 356
   * - cells outside the correlator bank
     - about 21,500 (first synthesis)
     - 32,569

The flow's synthesis of commit bbb6566, in which only the tracking channels' digit ring became a
packed array, gives 55,483 cells. ``trk_channel`` gains 30, but ``acq_ctrl``, whose RTL did not
change, loses 69 (2.9%), so the count of a unit moves by a few percent when other RTL changes. With the platform's full-adder map (``ADDER_MAP_FILE`` at its
default) the flow gives 54,093 cells and 482,194 um2, 1,325 cells fewer and 1% more area.

Not checked: timing and placement of a netlist mapped by the generic script, which would have about
16,000 fewer cells and 9% less area, and the full-adder map beyond synthesis. The 627 correlator cells
that placement removes are put down to the removal of synthesis buffers at global placement, which the
flow's log reports, but the count of removed buffers in ``route-2`` itself was not kept.
