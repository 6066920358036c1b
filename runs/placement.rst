First placements
================

Run ``place-noabc`` took the full RTL at 64 correlators through the flow with ``SYNTH_ARGS = -noabc``,
on the planned 2800 x 1856 um die. Run ``place-abc`` repeated it with the flow's ABC mapping.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-noabc
     - place-abc
   * - placed standard cells, taps aside
     - 65,306
     - 55,908
   * - taps
     - 40,337
     - 40,337
   * - cell area, taps included (um2)
     - 655,000
     - 625,297
   * - utilization of the core less the keep-out
     - 51.7%
     - 51.1%
   * - core_clk setup, ss (ns)
     - +2.199
     - +2.208
   * - axi_clk setup, ss (ns)
     - +3.002
     - +3.044
   * - fe_clk setup, ss (ns)
     - +1.421
     - +1.422
   * - worst hold, ff (ns)
     - +0.117
     - +0.117

Both meet the placed bound (core_clk no worse than -0.64 ns, the other clocks within 5% of the
period) with ideal clocks, 5% OCV (10% on the SRAMs) and the uncertainties. The ABC mapping gives 14%
fewer cells at the same slack, which is nearer the planned cell count, so the flow uses it.

The check script reported the one miss:

::

    check: FAIL utilization: 51.1% of the core less the keep-out (cells 625297 um2, macros 1897943 um2), 46% +- 3 required

The die is therefore enlarged at 1.5:1 until the starting utilization is 46%. A global-route trial on
``place-noabc`` (met1 to met4, no clock tree) gave a total overflow of 17 (met2 13, met1 2, met4 2),
at ``u_region``'s north pin edge near (2540, 897).

Neither run had a clock tree, scan chains or routing, so hold and port budgets are not final.

Units of run clean-1
--------------------

The picture below is the detailed placement of run ``clean-1``, the clean-checkout ``make signoff``
(``3_place.odb`` of the base variant, runs/clean.rst),
with the cells of each unit in their own colour. It is drawn at the scale of the routed layout in
``route.png``, 1400 pixels wide, and is made by ``make flow-images-units`` with
``flow/unit_image.tcl``. The GUI has fifteen distinct highlight colours and several of them are too
dark to read on its black background, so the units are grouped along the data flow as in the table.
Every top-level instance with cells below it must match exactly one group, or the script stops
without writing the picture. The SRAM macros take the colour of the group they serve. Cells and
centres count standard cells only.

.. image:: placement_units.png
   :alt: Placement of run clean-1 coloured by unit

.. list-table::
   :header-rows: 1

   * - Colour
     - Group
     - Instances
     - Cells
     - Centre of cells (um)
   * - green
     - front end
     - ``u_fe_*``, ``u_fifo_*_rst_sync``
     - 996
     - 236, 1222
   * - yellow
     - snapshot
     - ``u_snapshot``, ``u_snap0``, ``u_snap1``
     - 1,068
     - 1629, 1421
   * - cyan
     - acquisition control
     - ``u_acq``
     - 2,312
     - 1736, 1061
   * - magenta
     - correlator bank
     - ``u_corr_bank``
     - 22,378
     - 1258, 948
   * - red
     - power map and peak search
     - ``u_power``, ``u_pmap0``, ``u_pmap1``
     - 3,078
     - 1883, 593
   * - dark green
     - tracking channels
     - ``u_trk0`` to ``u_trk3``
     - 7,617
     - 2325, 1122
   * - purple
     - loop filter
     - ``u_loop_filter``
     - 3,187
     - 2489, 1151
   * - orange
     - decoder
     - ``u_symbol_select``, ``u_viterbi_acs``, ``u_viterbi_traceback``, ``u_surv``
     - 3,630
     - 2044, 1237
   * - lime
     - framing and reporting
     - ``u_frame_sync``, ``u_msg_queue``, ``u_msgq``, ``u_region_match``, ``u_region``
     - 3,634
     - 2160, 777
   * - pink
     - bus and registers
     - ``u_axi_slave``, ``u_reg_bank``, ``u_mem_window``
     - 7,954
     - 2208, 1100
   * - grey (not highlighted)
     - top level
     - port and repair buffers, lockup latches, ``u_core_clk_mux``, ``u_axi_clk_mux``,
       ``u_core_rst_sync``, ``u_core_rst_delay``, ``u_axi_rst_sync``
     -
     -

The front end stays in the pocket south of the keep-out, the correlator bank fills the middle band
between the snapshot and power-map rows, the decoder lies below ``u_surv``, and the framing logic
lies between ``u_msgq`` and ``u_region``, as the floorplan intends. The tracking channels, the loop
filter and the bus registers share the east half and are interleaved. The power unit does not sit
above its own macros: the centre of its cells lies at x = 1,883 um, above ``u_msgq`` and east of
``u_pmap1`` (x = 763 to 1,446 um). The earlier run ``place-3`` put each group's centre within 16 um of these in either axis.
