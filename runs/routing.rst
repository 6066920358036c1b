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
