Workload power (release 1.5)
============================

Release 1.4 draws 119.6 mW on the bench's workload run, as the sign-off's power check measures it
(func mode, tt, ``core_clk`` at 12.82 ns, the workload simulated on the final netlist with extracted
parasitics). Release 1.5 must bring that to at most 100 mW with the same clocks, function and
testbench and every other figure of release 1.4 held. This record gives release 1.4's breakdown, the
costed estimate made before any RTL was changed, and the runs that followed.

Release 1.4's power
-------------------

Release 1.4's layout was built again from its commit (10da743) in a clean checkout with an empty
build folder (``clean-6``: the flow ``route-10``, the closure ECO ``eco-34`` and release 1.4's ECO
``eco-35``), and the sign-off's power and IR checks were run on it alone (``power-1``, ``signoff
run signoff/columbine_dcr_eco.toml --only power,ir -D variant=eco2``). The run read 119.57 mW and an
IR drop of 1.461 mV, the figures of ``signoff-10``. By kind, as the run counts them:

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
   * - clock network (1,475 clock buffers and inverters, 8 clock gates)
     - 31.02
   * - sequential (10,515 flops and latches)
     - 34.63
   * - combinational (47,239 cells)
     - 7.88
   * - macros (31.50 from the configuration's 4.5 mW a macro, 14.54 from clk0)
     - 46.04
   * - leakage, counted within the kinds above
     - 0.12
   * - total
     - 119.57

Internal power is 64.87 mW and switching 23.09 mW. By unit, from power/instances.tsv, with every
clock buffer counted in the clock tree and each SRAM wrapper holding its macro's clk0 power:

.. list-table::
   :header-rows: 1

   * - Unit
     - mW
   * - clock tree (trunk, taps, the tree builder's buffers)
     - 30.87
   * - ``u_corr_bank``
     - 22.71
   * - the seven SRAM wrappers (``u_snap0``, ``u_snap1``, ``u_pmap0``, ``u_pmap1``, ``u_msgq``,
       ``u_surv``, ``u_region``)
     - 15.41
   * - ``u_viterbi_acs``
     - 2.63
   * - ``u_acq``
     - 2.26
   * - ``u_loop_filter``
     - 1.97
   * - ``u_power``
     - 1.42
   * - ``u_frame_sync``
     - 1.35
   * - ``u_trk0`` to ``u_trk3``
     - 3.76
   * - ``u_reg_bank``
     - 0.87
   * - ``u_snapshot``, ``u_mem_window``, ``u_msg_queue``, ``u_symbol_select``,
       ``u_viterbi_traceback``, ``u_region_match``
     - 3.29
   * - front end, AXI slave, clock muxes, reset synchronizers and top-level cells
     - 1.56
   * - instances in all
     - 88.07

The logic and its trees draw 88.07 mW less the SRAMs' 14.54 mW of clk0, 73.5 mW, so the cut of
19.6 mW is 27% of it. The clock network is a third of that, about 3 uW a sink on top of the sink's
own clock pin, so a gate that stops a subtree saves its buffers too. The estimate below leaves that
share out. The table comes from ``python3 scripts/power_breakdown.py`` on the run's folder.

Estimate
--------

The estimate was made on the release 1.4 RTL before any change. ``make power-duty-base`` builds the
bench with probes bound into that RTL (tests/power/release_1_4_probe.sv), which count the cycles in
which each planned gate's enable is true during ``test=workload``. ``make power-estimate``
(scripts/power_estimate.py) turns those duties into savings with the clock-pin energies of the tt
Liberty: for each gate, the flops' clock-pin energy in every closed cycle, less the gate's own clock
pin, 10 fF of input wire in every cycle and 10 fF of enable net twice for each open edge. For an SRAM
it is the macro's clk0 energy at both edges of every closed cycle. Savings in the clock tree below a
gate are not counted. The table is that script's output at commit 10da743's RTL:

Workload: 284667 core_clk cycles at 12.82 ns. Clock pin energy a cycle: scan flop 0.0463 pJ, sdlclkp_4 0.0418 pJ; SRAM clk0 a edge 13.81 pJ (2 KB), 9.59 pJ (1 KB). Each gate is charged 10 fF of input wire a cycle and 10 fF of enable net twice an open edge.

.. list-table::
   :header-rows: 1

   * - Lever
     - Gates
     - Flops
     - Open edges (%)
     - Saving (mW)
   * - SRAM clk0 at its leaf (u_snap0 to u_region)
     - 7
     - 0
     - 3.03
     - 13.92
   * - SRAM wrapper rdata, opened by the read-issued flag
     - 7
     - 224
     - 2.78
     - 0.72
   * - correlator dump and chain registers, one gate a correlator
     - 64
     - 2176
     - 3.16
     - 6.68
   * - channel carrier and code words
     - 4
     - 256
     - 0.00
     - 0.90
   * - channel epoch count and early, prompt and late dumps (burst clock)
     - 4
     - 560
     - 0.01
     - 0.56
   * - add-compare-select: metric ring, step and pairing registers
     - 1
     - 679
     - 0.08
     - 2.44
   * - loop filter: integrators, stages and loop word
     - 1
     - 447
     - 0.06
     - 1.61
   * - framer: window, CRC, counters and pending flags
     - 1
     - 349
     - 0.00
     - 1.25
   * - power unit datapath
     - 1
     - 260
     - 6.21
     - 0.87
   * - power unit map word and address
     - 1
     - 64
     - 2.92
     - 0.22
   * - power unit peak registers
     - 1
     - 35
     - 0.00
     - 0.12
   * - traceback: every register
     - 1
     - 126
     - 0.00
     - 0.45
   * - acquisition shadow generator
     - 1
     - 56
     - 13.70
     - 0.17
   * - acquisition shadow line, one gate a group of 16
     - 4
     - 64
     - 1.46
     - 0.20
   * - acquisition bin and pass counters
     - 1
     - 96
     - 0.05
     - 0.34
   * - snapshot capture
     - 1
     - 96
     - 0.00
     - 0.34
   * - message queue write data, address and counts
     - 1
     - 105
     - 0.00
     - 0.37
   * - region match stage and compare registers
     - 1
     - 46
     - 0.00
     - 0.16
   * - memory window read data
     - 1
     - 32
     - 12.59
     - 0.09
   * - register bank configuration words (axi_clk)
     - 1
     - 476
     - 0.02
     - 0.86
   * - total
     - 104
     - 6147
     -
     - 32.28

Total: 32.28 mW against 19.6 mW needed, margin 12.68 mW.

The correlators' duty is counted on their group clocks, which run in 263,284 of the 284,667 cycles,
and the channels' dumps on their burst clocks. The estimate reaches the 19.6 mW needed with
12.7 mW to spare before the tree's share, so every lever above is built. The SRAM clocks alone give
13.9 mW, the largest part, since the workload never touches ``u_msgq`` or ``u_region``, writes
``u_surv`` twice and opens the power map macros in about 1% of the cycles.

Levers left out
~~~~~~~~~~~~~~~

Candidates of 16 flops or more that were measured and not gated:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Reason
   * - symbol select's rings and bit index
     - 67
     - Idle without a dump in 99.7% of the cycles, but the rings stay aligned to the bit index only
       if both stop, and the idle state starts in the middle of a pass, so stopping them moves the
       symbol hand-off by up to 19 cycles (about 0.24 mW).
   * - symbol select's injection entries
     - 24
     - Never loaded in the workload, about 0.08 mW, for a new port on the unit and its unit bench.
   * - acquisition's main generator, code line, stage pipeline, code delay, wipe-off terms, phase
       part and pass timer
     - 20 to 85 each
     - Load in 92% of the cycles, since a search runs throughout the workload.
   * - acquisition's next bin and its carry
     - 27
     - Load in every cycle, and a stop needs a settling window after the bin word or step changes
       (about 0.1 mW).
   * - snapshot replay registers
     - 33
     - Load in 92% of the cycles.
   * - memory window command and window registers
     - 24
     - Busy in 38.7% of the cycles, about 0.05 mW, spread over the request state machine.

Gated clock paths
~~~~~~~~~~~~~~~~~

Each new kind of gated path was costed at ss with ``make clock-estimate`` before the tree was built,
on release 1.4's trunk and stage loads (flow/estimate/gates/). The estimator reads release 1.4's
latest path, the tracking burst gate to ``u_trk0/home_digit[37]``, at 4.012 ns against 3.700 ns
measured on ``eco-33``, so each gated path is compared with the plain path beside it in the same
estimate.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate at ss (ns)
     - Against its plain neighbour (ns)
   * - a tap's register (reference)
     - 4.015
     -
   * - a gate of 34 registers on the tap's net with one leaf buffer below it
     - 3.646
     - -0.369
   * - the same gate with two levels below it
     - 3.842
     - -0.173
   * - the same gate as a leaf sink driving its registers itself
     - 4.907
     - +0.892
   * - a correlator register below its group gate (reference)
     - 4.015
     -
   * - a dump gate on the group tree's level net with one leaf buffer
     - 3.861
     - -0.154
   * - an SRAM clock pin on a leaf net, as in release 1.4 (reference)
     - 4.180
     -
   * - an SRAM gate 8 um from clk0 on the net one stage above the leaves
     - 4.014
     - -0.166
   * - a tap's register with 30 more gate branches on the clock mux
     - 5.169
     - +1.154

A gate that stands in for one tree stage is faster than the level buffer it replaces, which drives
about 0.3 pF, so it cannot move the latest sink. A gate hung on a tap as a leaf sink adds a stage and
breaks the 150 ps clock-pin slew at tt, and gates on the mux make every sink later. The tree rule
follows from this: a gate that serves fewer than 300 sinks joins the tree that serves its registers
as many stages above the leaves as it puts there.

First routed trial
------------------

To judge the estimate before the tree was closed, the tree of ``tree15-5`` (runs/clock_tree_release_1_5.rst,
4.430 / 1.139 ns at the tree stage) was routed by the flow's own route and final stages, without
either ECO (``route-11``, 8 threads, 70 min, 0 router violations), and the sign-off's power, IR and
routing checks ran on it alone (``power-2``, ``signoff run signoff/columbine_dcr_power.toml --only
power,ir,routing -D flow=power_t1 -D variant=power_t1``). Its RTL is the merge of the gate
branches one commit short of each: the correlator's chain flops still carry their load conditions
behind the new gate, and the traceback's depth clamp is still behind the unit's gate. Both change
the netlist, not the gates' edges.

::

    PASS  routing      5 of 5 items passed, 318 s
    PASS  power        5 of 5 items passed, 372 s
    PASS  ir           2 of 2 items passed, 482 s
    figures: wire_length_um=3.015e+06 power_mw=73.022

The workload draws 73.02 mW against 119.57 mW, 46.55 mW less, where the estimate gave 32.3 mW. The
difference is the clock tree below the gates, which the estimate left out.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.4 (``power-1``), mW
     - ``power-2``, mW
   * - clock network
     - 31.02
     - 17.82
   * - sequential
     - 34.63
     - 15.37
   * - combinational
     - 7.88
     - 7.75
   * - macros (31.50 fixed and clk0)
     - 46.04
     - 32.08
   * - total
     - 119.57
     - 73.02

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4, mW
     - ``power-2``, mW
   * - clock tree
     - 30.87
     - 17.39
   * - ``u_corr_bank``
     - 22.71
     - 15.97
   * - the seven SRAM wrappers
     - 15.41
     - 0.81
   * - ``u_viterbi_acs``
     - 2.63
     - 0.01
   * - ``u_acq``
     - 2.26
     - 1.57
   * - ``u_loop_filter``
     - 1.97
     - 0.15
   * - ``u_power``
     - 1.42
     - 0.28
   * - ``u_frame_sync``
     - 1.35
     - 0.02
   * - ``u_trk0`` to ``u_trk3``
     - 3.76
     - 2.26
   * - ``u_reg_bank``
     - 0.87
     - 0.00
   * - ``u_snapshot``, ``u_mem_window``, ``u_msg_queue``, ``u_symbol_select``,
       ``u_viterbi_traceback``, ``u_region_match``
     - 3.29
     - 1.68
   * - front end, AXI slave, clock muxes, reset synchronizers and top-level cells
     - 1.56
     - 1.39
   * - instances in all
     - 88.07
     - 41.52

Each lever against its estimate, from the units that it touches (the clock tree's saving is not
split by lever):

.. list-table::
   :header-rows: 1

   * - Lever
     - Estimate, mW
     - Measured in its units, mW
   * - SRAM clocks and read data registers
     - 14.64
     - 14.60
   * - correlator dumps (``u_corr_bank``)
     - 6.68
     - 6.74
   * - tracking words and dumps
     - 1.46
     - 1.50
   * - add-compare-select, loop filter, framer, power unit, register bank
     - 7.37
     - 7.78
   * - acquisition, snapshot, traceback, queue, region match, window (the measured figure also
       holds symbol select, which has no gate and rose by 0.09 mW)
     - 2.12
     - 2.30
   * - clock tree below the gates
     - not counted
     - 13.48

The 112 gates draw 0.32 mW together. The trial's timing was not read: it has neither ECO, and its
tree misses release 1.4's by 0.6 ns at the tree stage, so its power stands for the gates' effect and
not for a release.

.. image:: gates_route11.png
   :width: 700
   :alt: Clock gates of the trial route-11 by kind

The picture is ``make flow-images-gates`` (flow/gate_image.tcl) on ``route-11``'s final database. The
SRAM gates stand beside their macros, and the correlator dump gates lie over the bank. The 98 gates
that join a tree stand a median of 64 um from the middle of their registers in this tree
(runs/clock_tree_release_1_5.rst).

The 42-gate RTL on its own layout
---------------------------------

The flow of the 42-gate RTL (e8298fc) with the tree of ``tree15-18`` stopped in the antenna
repair's own reroute with four global-routing cells one track over at u_region's pin edge, where the
pin-edge blockages had been taken off before the repair. With the blockages kept through the repair
two such cells were left and it stopped again (``route-12``). It was routed once the repair's reroute
also left its overflow to the detailed router, as the flow's other reroutes do (flow/antennas.tcl; ``route-13``: 12 threads; five rounds of repair inserted 3,972 diodes and left
2 nets over the ratio at global routing; after detailed routing and its own repair, 0 router
violations and 0 antenna violations). Its tree puts axi_clk's
mean 0.223 ns after core_clk's at the tree stage, so it is not a release candidate, and neither ECO
ran on it. The sign-off's power, IR and routing checks ran on its final database alone
(``power-3``, ``signoff run signoff/columbine_dcr_power.toml --only power,ir,routing -D
flow=power -D variant=power``)::

    PASS  power        5 of 5 items passed, 248 s
    PASS  routing      5 of 5 items passed, 318 s
    PASS  ir           2 of 2 items passed, 393 s
    figures: wire_length_um=2.9285e+06 power_mw=81.523

The workload draws 81.52 mW, 38.05 mW below release 1.4 and 18.48 mW within the goal, where the
estimate of the 34 new gates was 26.9 mW without the tree below them. By kind and by unit, from
``python3 scripts/power_breakdown.py`` on the run's folder:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.4 (``power-1``), mW
     - ``power-3``, mW
   * - clock network
     - 31.02
     - 20.93
   * - sequential
     - 34.63
     - 20.89
   * - combinational
     - 7.88
     - 7.63
   * - macros (31.50 fixed and clk0)
     - 46.04
     - 32.08
   * - total
     - 119.57
     - 81.52

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4, mW
     - ``power-3``, mW
   * - clock tree
     - 30.87
     - 20.70
   * - ``u_corr_bank``
     - 22.71
     - 15.15
   * - the seven SRAM wrappers
     - 15.41
     - 0.80
   * - ``u_viterbi_acs`` (gate taken back)
     - 2.63
     - 2.62
   * - ``u_acq``
     - 2.26
     - 1.51
   * - ``u_loop_filter`` (gate taken back)
     - 1.97
     - 2.05
   * - ``u_power``
     - 1.42
     - 0.26
   * - ``u_frame_sync``
     - 1.35
     - 0.02
   * - ``u_trk0`` to ``u_trk3`` (gates taken back)
     - 3.76
     - 3.72
   * - ``u_reg_bank``
     - 0.87
     - 0.01
   * - ``u_snapshot``, ``u_mem_window``, ``u_msg_queue``, ``u_symbol_select``,
       ``u_viterbi_traceback``, ``u_region_match``
     - 3.29
     - 1.66
   * - front end, AXI slave, clock muxes, reset synchronizers and top-level cells
     - 1.56
     - 1.53
   * - instances in all
     - 88.07
     - 50.02

The 42 gates draw 0.13 mW together. The units whose gates were taken back draw what they drew in
release 1.4, and the clock tree saves 10.17 mW where the 112 gates of ``route-11`` saved 13.48 mW.

Release 1.5's first complete build
----------------------------------

With the register bank's gate moved up axi_clk's tree (``tree15-21``, 19ab10d), ``make signoff``
ran in the working checkout from the flow's route onwards: the flow ``route-14``, the closure ECO
``eco-36``, release 1.4's ECO ``eco-37``, the views, the sign-off run ``signoff-11`` on release 1.5's
configuration and the project's scripts. A clean-checkout run of the same commit was started beside
it and stopped once ``eco-37`` showed the tree's skew, since it would repeat the same figures. The
sign-off ended::

    SIGNOFF FAIL columbine_dcr (not signed off): 27 passed; failed: structure, slack, rebuilt, record;
    not applicable: frozen, levels, faults
    figures: ... power_mw=81.845 period_ns=12.82 setup_slack_ns=-0.57004 hold_slack_ns=0.080945

- **power**: 81.85 mW, the goal of 100 mW met (goals 3 of 3). Clock network 21.19 mW, sequential
  20.89 mW, combinational 7.69 mW, macros 32.08 mW.
- **slack**: setup in func at ss misses by 0.570 ns from ``scan_in[2]`` to
  ``u_power/pair_pipe[5]``'s scan input, 4 endpoints in all. The closure ECO left func setup at 0.000
  (registers +0.179 ns) and func hold at ff at +0.031 ns; in release 1.4's ECO the shift session's hold
  repair added 4 cells, after which func setup at ss read -0.540 ns, and the last session's setup
  repair stopped on GRT-0703. Hold is +0.081 ns at its worst (shift, ff). The paths were not read
  further.
- **structure**: one undriven cell, ``hold9834`` (a dlymetal6s4s_1 with neither pin connected), in
  the final database. Which session left it was not read.
- **rebuilt**: the committed views are release 1.4's, so the rebuilt views differ; they were not
  committed again, since this layout is not released.
- **record**: the figures differ from release 1.4's recorded ones (power, setup slack, endpoints).
- Passed: lock, design, size, equiv, bench, crossings, coverage, placement, grid, antenna, gatesim,
  electrical, parasitics, corners, macros, constrained, clocks, exceptions, sdc, power, routing, ir,
  mutants, lvs, rtl, drc, goals.

The project's scripts: scan simulation, X check, the floorplan check, SRAM pins and the lanes at ss
and ff pass; the distribution layer check fails on one of 113 nets (``core_clk_branch_0_13_clk``,
194 um below met3), and the clock tree script at ss reads core_clk at 4.031 ns with 1.031 ns of skew
(ff 1.481 / 0.360 ns, within the specification), against release 1.4's 3.700 / 0.515 ns. axi_clk's
mean is 0.057 ns before core_clk's at ss and 0.060 ns at ff, within 0.1 ns. Release 1.5 is therefore
not released: power is met, and the tree, func setup at ss, the one distribution net and the
undriven cell are worse than release 1.4 or broken.

The clean checkout and the scan input paths
-------------------------------------------

``make signoff`` ran at c0910e1 in a clean checkout with an empty build folder (``clean-7``, in
The clean-checkout make signoff, section Seventh clean checkout): the flow ``route-15``, the closure ECO ``eco-38``, release 1.4's ECO ``eco-39``, the
views and ``signoff-12``. It gave ``signoff-11``'s figures and verdict: func setup at ss -0.570 ns
from ``scan_in[2]`` to ``u_power/pair_pipe[5]``'s scan input (4 of 22,525 endpoints, 1.724 ns in
all), ``hold9834`` undriven, the views and the record (power 81.845 mW, setup slack -0.570 ns and 88
excepted endpoints against release 1.4's 119.41 mW, 0 and 68); the clock tree at ss read 4.031 /
1.031 ns and the layer script 1 of 113 nets.

The logs of ``eco-39`` give the cause. Each scan input port reaches the scan input of its chain's
head, and that one path is timed for hold in shift mode and for setup in func mode, where the port's
budget leaves 2.42 ns of the cycle. The shift session found shift hold at ff at +0.018 ns on four
heads, below its 0.05 ns margin, and its repair put a dlygate4sd3_1 on each, ahead of the
dlymetal6s4s_1 that the flow's repair had left there; the route session then read func setup at ss
at -0.540 ns. Its setup repair took up five endpoints and stopped in the incremental global router::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    eco: setup repair stopped: GRT-0703

and left ``hold9834``, the flow's delay cell on the path from ``scan_in[4]`` to
``u_symbol_select/bit_index[1]``, with neither pin connected, while the path itself had been joined
around it. The final report read func setup at ss -0.573 ns at ``u_power/pair_pipe[5]``.

The second ECO now runs flow/eco2_scan_in.tcl between its shift and route sessions, in shift mode on
the shift session's extraction. Each delay cell or hold buffer on a scan input path takes the master,
of buf_1, buf_2, the dlygate4sd and the dlymetal6s cells, that keeps its endpoint's shift hold at
the repair's 0.05 ns margin at every corner with the least delay at ss, and is then dont_touch, so
that the route session's func repair cannot take it off. Run on ``eco-38`` at bbadcd1 (``eco-40``),
it gave, from its log:

.. list-table::
   :header-rows: 1

   * - Scan input, head
     - Cells
     - Shift hold, worst corner
     - Arrival at ss
   * - ``scan_in[0]``, ``u_power/pair_pipe[4]``
     - dlygate4sd3_1 to buf_1, dlymetal6s4s_1 to dlygate4sd1_1
     - +0.361 to +0.060 ns
     - 1.086 ns earlier
   * - ``scan_in[2]``, ``u_power/pair_pipe[5]``
     - the same
     - +0.362 to +0.061 ns
     - 1.087 ns earlier
   * - ``scan_in[3]``, ``u_symbol_select/bit_index[0]``
     - the same
     - +0.361 to +0.060 ns
     - 1.086 ns earlier
   * - ``scan_in[4]``, ``u_symbol_select/bit_index[1]``
     - the same (``hold9834`` to dlygate4sd1_1)
     - +0.363 to +0.061 ns
     - 1.087 ns earlier
   * - ``scan_in[7]``, ``u_loop_filter/carrier_error[3]``
     - dlymetal6s4s_1 to buf_1
     - +0.132 to +0.070 ns
     - 0.391 ns earlier
   * - ``scan_in[1]``, ``scan_in[5]``, ``scan_in[6]``
     - kept (no shorter master holds the margin)
     - +0.198 to +0.201 ns
     - unchanged

Twelve cells were kept from repair. The route session then read func setup at ss 0.000 ns at a
lockup latch, its setup repair changed nothing, and its incremental route left 0 violations. The
final report of ``eco-40``::

    eco: final func slow register setup 0.176 (u_mem_window/pmap_high_issued$_DFFE_PP_/SCD)
    eco: final func fast setup 0.000 (scan_lockup_5_6/D) hold 0.079 (u_power/pair_pipe[4]$_DFF_PN0_/SCD)
    eco: final shift fast setup 0.000 (scan_lockup_5_6/D) hold 0.065 (u_power/pair_pipe[4]$_DFF_PN0_/SCD)

The sign-off run on it (``signoff-13``, ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout
of bbadcd1 whose flow and closure ECO were copied from ``clean-7``, with equal input digests) ended::

    SIGNOFF FAIL columbine_dcr (not signed off): 29 passed; failed: rebuilt; not applicable: frozen,
    levels, faults, record
    figures: ... power_mw=81.845 period_ns=12.82 setup_slack_ns=0 hold_slack_ns=0.064239 ...

with structure and slack passing and the record written. rebuilt failed on the two Liberty models,
whose clock arrivals are release 1.4's in views/. The views and runs/signoff.csv were then committed
from ``eco-40`` (52c5f9f), and ``signoff-14``, ``make signoff`` in the same checkout at that commit,
ran the views, the sign-off and the scripts again without rebuilding any stage::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  slack        42 of 42 items passed, 290 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=81.845 period_ns=12.82 setup_slack_ns=0 hold_slack_ns=0.064239 ...
    SIGNOFF PASS columbine_dcr: 31 passed; not applicable: frozen, levels, faults

It took 36 minutes, drc the longest at 1,657 s. ``make signoff`` exits with an error all the same,
for the two project scripts below.

The project's scripts gave the same figures in ``signoff-13`` and ``signoff-14``: scan simulation, X
check, floorplan check, SRAM pins, lanes, Liberty check and utilization (45.47%) pass; the clock tree
script reads core_clk at 4.031 / 1.031 ns at ss (ff passes) with axi_clk's mean 0.057 ns before
core_clk's, and the layer script fails on ``core_clk_branch_0_13_clk`` (194 um below met3). Both
misses are in signoff/pending. Release 1.5 is not released: its core_clk tree at ss is worse than
release 1.4's.

Gates
-----

Each gate's open edges in the workload were counted on the RTL of the 112 gates by a probe bound
into the ``clock_gate`` wrapper (``make power-duty``), as a share of the edges at the gate's input. The
savings are the estimate's. After the tree trials (runs/clock_tree_release_1_5.rst) the tracking
word and dump gates and the loop filter's and add-compare-select unit's gates were taken back, 5.51
mW of the estimate, since each stood on a path that set the tree's balance target, and the 64
correlator dump gates became one a group beside the group gate (commit e8298fc), with the same
edges and 60 gates' own clock pins fewer. The RTL now has 42 gates, 34 of them new, estimated at
26.9 mW. On its own layout without the ECOs it draws 81.52 mW (``power-3``, above).

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers
     - Enable
     - Open edges (%)
     - Estimated saving (mW)
   * - ``u_<sram>/u_macro_gate`` (7)
     - the macro's clk0
     - ``cs``
     - 3.03
     - 13.92
   * - ``u_<sram>/u_read_gate`` (7)
     - ``rdata``, 32 each
     - ``read_issued``, registered from ``cs && !we``
     - 2.79
     - 0.72
   * - ``.../u_correlator/u_dump_gate`` (64)
     - ``chain_out_i``, ``chain_out_q``, 34 each
     - ``dump || shift``
     - 3.16 of the group clock's edges
     - 6.68
   * - ``u_trk<n>/u_word_gate`` (4)
     - ``carrier_word``, ``code_word``
     - ``channel_start || carrier_write || code_write``
     - 0.003
     - 0.90
   * - ``u_trk<n>/u_dump_gate`` (4)
     - ``epochs`` and the six dumped sums
     - ``channel_start || epoch_end``
     - 0.006 of the burst clock's edges
     - 0.56
   * - ``u_viterbi_acs/u_gate``
     - the unit, metric ring included (679)
     - a state other than idle, a symbol taken, a restart or a CRC pass
     - 0.080
     - 2.44
   * - ``u_loop_filter/u_gate``
     - integrators, stages, loop word (444)
     - a slot running, a stage valid or a channel start
     - 0.067
     - 1.61
   * - ``u_frame_sync/u_gate``
     - window, CRC, counters, pending flags (349)
     - a shift, a restart, a push, a CRC pass or a preamble found
     - 0.009
     - 1.25
   * - ``u_power/u_datapath_gate``, ``u_map_gate``, ``u_peak_gate``
     - datapath (248); map word and address (64); peak (35)
     - busy; a dump start or map read or write; a search start or a larger pair in the same cycle
     - 6.21; 2.93; 0.012
     - 0.87; 0.22; 0.12
   * - ``u_viterbi_traceback/u_gate``
     - every register but the depth clamp (118)
     - a state other than idle, a step offered or a restart
     - 0.011
     - 0.45
   * - ``u_acq/u_shadow_gate``, ``line_group[g].u_gate`` (4), ``u_count_gate``
     - shadow generator (56); shadow line, 16 each; bin and pass counts (96)
     - their load conditions
     - 13.71; 1.46; 0.054
     - 0.17; 0.20; 0.34
   * - ``u_snapshot/u_capture_gate``, ``u_msg_queue/u_gate``, ``u_region_match/u_gate``,
       ``u_mem_window/u_read_gate``
     - capture (94); queue port and counts (105); match stages (46); window read data (32)
     - their load conditions
     - 0.009; 0.009; 0.000; 12.60
     - 0.34; 0.37; 0.16; 0.09
   * - ``u_reg_bank/u_gate`` (axi_clk)
     - the configuration words (476)
     - a register write, and reset
     - 0.025
     - 0.86

The gates whose registers have resets also open while the core reset is asserted, so that a
simulation that starts in reset, where no reset edge comes, still resets them. The enables of the
peak registers compare the power being written with the running peak in the same cycle, as review
P4 asks, and the bench's acquisition and workload maps pass on the RTL.

Checked and not checked
-----------------------

On the merged RTL of the 112 gates every bench run passes, the four-state reset check passes, and
the sign-off's RTL checks pass: lock, design, bench (16 of 16, 44 s), coverage (99.33% of lines,
98.94% of branches) and mutants (30 of 30, 18 of 20, survivors 91 and 99). On the RTL of 42 gates
(e8298fc) the same command (``signoff run signoff/columbine_dcr.toml --only
lock,design,bench,mutants,coverage``) passes with bench 16 of 16 (40 s), coverage 99.33% and
98.94%, and mutants 30 of 30 and 19 of 20, the survivor 98 in signoff/pending. CI passed on a clean
clone of the earlier commit.

Release 1.5's build is ``eco-40`` (above), signed off in ``signoff-14``; its tree at ss is worse
than release 1.4's and one distribution net stays on met2. ``clean-7`` ran ``make signoff`` from an
empty build folder at c0910e1; at 52c5f9f the flow and the closure ECO were reused from it and only
the second ECO, the views, the sign-off and the scripts ran again. ``clean-8``, ``make signoff`` at
52c5f9f from an empty build folder, rebuilt ``eco-40``'s final netlist and database byte for byte;
its own sign-off run was stopped unfinished. No release run was
made and no tag was set.

``duplicates --change --base 10da743`` lists 49 pairs in which one side is new. The largest are the
antenna loop that flow/eco2_met2.tcl already shared with flow/eco2_layers.tcl (recorded with release
1.4), the two SRAM wrappers' new gate lines, which repeat because each macro size has its own
wrapper, the estimate's path files, which share one shape by design, and register blocks of like
shape in the framer, the queue and the FIFO. None was merged.
