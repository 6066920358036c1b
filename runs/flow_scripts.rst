Flow and scripts
================

Antennas after a rebuilt global route
-------------------------------------

In ``route-2`` the repair after global routing left overflow in its incremental routes, so
flow/detail_route.tcl ran the full global route again before detailed routing, without the antenna
repair that follows the flow's own global route. The router then met 275 antenna violations and
needed two extra rounds of repair and detailed routing, about 40 minutes. flow/detail_route.tcl now
repairs antennas (``repair_antennas -iterations 5 -ratio_margin 30``) whenever it rebuilds the global
route. In ``route-3`` the global route ended with no overflow (0 / 0 / 0 on every layer), the guides
were kept, and the new step did not run; after the first detailed route 48 antenna violations were
left, against 275 in ``route-2``.

Port registers behind buffer chains
-----------------------------------

The floorplan check found a port register only where at most the port's own buffer stood between it
and the pin. Repair adds more, so the routed database of ``route-2`` showed 39 port registers against
109 when placed. scripts/check_floorplan.tcl now follows chains of buffers, inverters and delay cells
from each pin, and finds the same 120 registers on both databases of ``route-2``. The deeper trace
found two registers far from their pins, which the old rule had never measured::

    check: FAIL port_registers: 3 of 120 port registers beyond 50 um of their pins
      wake_irq 1730 um, s_axi_wready 841 um, FE_D[0] 51 um

flow/place.tcl now draws a port register to its pin through such a chain too, with the chain's
buffers, and flow/cts_prepare.tcl moves the front-end capture flops back to the core's west edge ahead
of the legalization after the tree. On the placed database of ``place-3`` the check found 2 of 120
beyond 50 um (FE_D[0] 51 um, FE_D[1] 55 um), before that move. A spoiled case moves a register that
sits three buffers deep 200 um away (``s_axi_rdata[11]``), and the check fails on it.

Clock nets without parasitics
-----------------------------

The clock tree script timed a clock net that the SPEF did not annotate with no wire, after a warning.
Eight nets of the branch balance's delay buffers in ``route-2`` had the gate's module path twice in
their SPEF names (STA-1650). The script now reads ``report_parasitic_annotation`` and fails on any
clock net with no parasitics or with load pins missing; on ``route-2``'s SPEF it fails on 13 nets at
ss and at ff, where the ff run had passed. A spoiled case that puts a new buffer on ``u_surv``'s clock
pin fails it. The delay buffers are now made with flat names at the top level (flow/cts.tcl).

Threads
-------

``make signoff`` gives the sign-off run ``-j 10`` (SIGNOFF_CORES), the flow's stages 4 threads
(NUM_CORES) and detailed routing 8 (FLOW_ROUTE_CORES), so that a rerun repeats exactly.
