First routing
=============

Run ``route-1`` took the clock-tree database of ``cts-1`` into global and detailed routing on met1 to
met4.

The first global route stopped the flow with an overflow of 53:

::

    met2            619345        124282           20.07%             0 /  2 / 37
    met4            420628         37974            9.03%             0 /  1 / 11
    Total          2279429        391745           17.19%             2 /  3 / 53
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat in the global-routing cells that straddle the SRAMs' pin edges. Where a macro covers
part of such a cell it leaves no vertical room, so the pins of any cell placed in it cannot get out,
and the SRAM pins themselves escape on met2 there. Before global routing, flow/global_route.tcl now
clears those cell rows, and the row beyond, of logic with hard blockages (the detailed placer moves
the cells out), and sets the layer adjustments (met1 0.45, met2 0.2, met3 and met4 0.1) only after
placement, since the placer reads them too.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - global-route overflow
     - 53
     - 0
   * - wire length
     - 3.18 m (placement trial)
     - 3.75 m
   * - antenna violations after repair
     - 
     - 0 nets, 0 pins

Detailed routing started with 36,752 violations after its first iteration, mostly met1 shorts,
17,631 after the second and 15,989 after the third, and reached 0 after the eleventh, in 59 minutes on
8 threads, with 2.77 m of wire and 464,553 vias. Antenna repair then found 65 violations on the routed
wires, added 66 diodes and rerouted to 0 router violations. A second round found 5 nets (6 pins) still
over the ratio and was rerouting when this record was written, so fill, the GDS, the routed timing and
the full sign-off run were not made. The next pass keeps more room back on the lower layers for the
detailed router (0.6, 0.45, 0.2 and 0.15 on met1 to met4), since its first iteration crowded met1. The next floorplan keeps the same strips
free of cells from the start (flow/floorplan.tcl), so that placement, not a late legalization, sets
their neighbours.

Second routing
==============

Run ``route-2`` routed the clock-tree database of ``cts-4`` (runs/clock_trunk.rst). Four stops came
before the detailed router started, each from the flow's global routing rather than from the design.

The first try, on ``cts-3``, stopped in the repair that follows global routing, on a clock root net
that still carried the tree builder's non-default rule:

::

    [ERROR GRT-0183] Net clknet_0_core_clk_tap_3_2_clk: heap underflow during 3D maze routing.

flow/global_route.tcl now takes those rules off before routing. The full global route then ended
with no overflow (met1 28.3%, met2 23.7%, met3 21.1% and met4 13.4% of their resources used). The
repair found 991 slew and 37 capacitance violations on the global-route wires and mended them with
796 resized cells and 299 buffers. The incremental routes of the nets it changed, which have no
iterations to clear overflow, left one gcell one track over at the pin edge of ``u_region``:

::

    comment: capacity:3 usage:4 overflow:1
    bbox = (2649.6000, 897.0000) - (2656.5000, 903.9000) on Layer -
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental routes now keep such overflow (``-allow_congestion``), but the database then carries no
routes and the detailed router refuses to start. flow/detail_route.tcl therefore runs the full global
route again on the repaired netlist before detailed routing, and it ended with no overflow.

Hold repair on the global-route wires found 68 endpoints at the fast corner and ended at +0.143 ns
against its 0.15 ns margin. Antenna repair with a 30% ratio margin went from 893 violations to one net
before detailed routing.

The placement was also rebuilt from a clean synthesis at four threads during this run, and gave
databases identical to the eight-thread run.

Detailed routing began with 26,510 violations after its first iteration, 9,034 after the second, and
reached 0 after the eighth. The global routes that it followed were the fresh ones of
flow/detail_route.tcl, while the diodes had been placed for the earlier routes, so the router's own
antenna check found 275 violations on the routed wires. Its repair added 654 diodes and a reroute
(7,920 violations at first) reached 0 again; a second round found 11 nets, added 38 diodes and
rerouted to 0, and the last check found no antenna violation. The two rounds took about 40 of the
98 minutes that the stage took on 8 threads. The next change is to repeat the antenna repair after
the fresh global route in flow/detail_route.tcl.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-1``
     - ``route-2``
   * - global-route overflow
     - 0 (after the pin-edge strips)
     - 0 (full route after repair)
   * - router violations, first iteration / final
     - 36,752 / 0
     - 26,510 / 0
   * - antenna violations after the last round
     - 5 nets (round 2 not finished)
     - 0
   * - wire length
     - 2.77 m
     - 2.91 m (met1 0.92, met2 0.91, met3 0.76, met4 0.32 m)
   * - vias
     - 464,553
     - 474,491
