ECO on the routed database
==========================

``signoff-1`` failed on the routed database of ``route-2`` with slew, capacitance, clock-pin slew,
one setup miss in func and two hold misses in shift. Each is a repair on extracted wires, which the
flow does not have: its repairs run on estimated wires, before the antenna diodes, and with the flow
SDC alone. ``make eco`` (``flow/eco.mk``) repairs the routed database instead and builds a new
variant, ``eco``, from it. This record covers the runs of that stage on a copy of ``route-2``, with
``ECO_INPUT`` set to that copy and ``ECO_VARIANT=eco_test``.

Cause
-----

The failing items of ``signoff-1`` at ss:

::

    fail slew/func/ss_100C_1v60: 113 pins over; worst u_region/wire6917/A 2.319 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 4 pins over; worst u_region/wire6918/X 284.6 fF (at most 198.7), u_region/u_sram/dout0[2] 55.06 fF (at most 27.56)
    fail setup/func/ss_100C_1v60: -0.046478 ns (at least 0), scan_in[6] to u_frame_sync/report_bits[68]$_DFFE_PP_/SCD
    fail hold/shift/ss_100C_1v60: -0.12063 ns (at least 0), u_fe_fifo/read_gray[1]$_DFFE_PN0N_/Q to u_fe_fifo/u_read_gray_sync/stage1[1]$_DFF_PN0_/D
    fail slew/func/tt_025C_1v80: 157.51 ps (at most 150), u_reg_bank/ch_start_count[8]$_DFFE_PN0P_/CLK

Of the 113 slew misses, 90 are SRAM address and mask pins, each driven by a ``clkbuf_1`` that repair
left near the pin, at 0.20 to 0.33 ns. The SRAM views measure slew from 10 to 90% and the cells from
20 to 80%, so OpenSTA scales a cell's slew by 4/3 at these pins, and the 0.06 ns limit asks 0.045 ns
of the driver at ss. The kit's strongest edge at 10 fF is a ``buf_12``, at 0.048 ns. The rest are
long nets around ``u_region``, a high-fanout net in ``u_loop_filter``, the trunk wire
``core_clk_branch_3_3_clk`` (1.54 ns at ``core_clk_tap_3_3/A``) and two tie nets of ``u_pmap0``.

The setup miss is not a long wire. The flow's hold repair, whose SDC leaves ``scan_en`` free, put a
``dlygate4sd3_1`` (1.175 ns at ss) on ``scan_in[6]``:

::

     1    0.003    0.110    1.175   14.783 v hold7770/X (sky130_fd_sc_hd__dlygate4sd3_1)
     1    0.003    0.040    0.260   15.043 v scan_in_6_port_buffer6437/X (sky130_fd_sc_hd__buf_4)
                   0.040    0.000   15.043 v u_frame_sync/report_bits[68]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sedfxbp_2)

The shift hold miss is the clock trees' offset: ``read_gray[1]`` on the core tree is clocked at
3.14 ns at ss, its synchronizer on the front-end tree at 4.33 ns, both from ``scan_clk``. The flow
SDC bounds that crossing by ``set_max_delay`` only, so no repair saw it.

Fix
---

The stage runs one mode per OpenROAD session. OpenSTA's modes could not be used for both in one
session: after ``define_scene`` for a second mode, the first mode's scenes stopped timing (slack
1e39), or every delay became zero. Each session reads OpenRCX parasitics of its input at ss (max
rules), tt (nom) and ff (min), with the kit's via resistances, as sign-off extracts them.

1. func (``flow/eco.tcl``): every SRAM address and mask pin driven by a ``buf_12``, a ``buf_4``
   beside each SRAM output over its capacitance limit less the margin, ``repair_design`` with the
   flow's margins (50% slew, 20% capacitance), a ``clkbuf_16`` midway on a clock wire within 10% of
   the slew limit, a ``clkbuf_8`` ahead of a register clock pin within 5% of 150 ps at tt, and hold
   repair with a 0.05 ns margin. New and resized cells are legalized with the others locked, the
   nets whose pins changed or moved lose their wires, and they are routed.
2. shift (``flow/eco_shift.tcl``): hold repair with ``shift.sdc`` on the extracted result.
3. func (``flow/eco_route.tcl``): func timed again, setup repair with a 0.05 ns margin, hold again,
   detailed routing, up to three rounds of ``repair_antennas -ratio_margin 30`` and routing, fill.

A hold endpoint that repair leaves below zero (RSZ-0064) gets a ``dlygate4sd1_1`` by ``insert_buffer
-load_pins`` where its setup slack at ss has 0.5 ns to spare. ORFS then writes ``6_final`` and the
GDS of the variant, which is extracted again and timed in both modes (``6_eco_summary.txt`` in its
reports).

Runs
----

``eco-1`` stopped at each of the following in turn, and each was changed before the next try:

- ``insert_buffer -location`` crashed (SIGFPE in ``dpl::Opendp::pointOffMacro``) until
  ``check_placement`` had set up the placement grid.
- ``repair_design`` on global-route parasitics stopped with RSZ-0074 on ``u_power/_1553_``, whose
  route the flow's later repairs had left behind. Changed nets are now timed on placement estimates.
- Legalization failed its padding check (DPL-0033) on two tie cells of ``u_region_match``, which
  already stood too close to a neighbour in ``route-2``. Tie cells are left free to move.
- The shift session crashed in the delay calculator (``Table::findValueOrder2``) on the nets that
  the func session had changed and left unrouted, with the old SPEF or with
  ``est::estimate_parasitic_net``. The func session now routes its changes, and each session reads
  a fresh extraction.

``eco-2`` ran through all three sessions:

::

    eco: input func slow setup -0.012 (u_frame_sync/report_bits[68]$_DFFE_PP_/SCD) hold 0.377 (...) slew 113 cap 4
    eco: sram address and mask pins, 89 drivers swapped to buf_12, 1 buf_12 added
    [INFO RSZ-0038] Inserted 60 buffers in 169 nets.
    eco: core_clk_branch_3_3_clk_repeater drives 1 pins of core_clk_branch_3_3_clk, 1.500 ns at ss
    eco: u_reg_bank_ch_start_count__8____DFFE_PN0P__clock ahead of u_reg_bank/ch_start_count[8]$_DFFE_PN0P_/CLK, 160.0 ps at tt
    [INFO RSZ-0032] Inserted 48 hold buffers.
    eco: input shift slow setup 0.000 (scan_lockup_4_4/D) hold -0.081 (u_fe_fifo/u_read_gray_sync/stage1[1]$_DFF_PN0_/D) slew 28 cap 0
    eco: repaired shift fast setup 0.000 (scan_lockup_4_4/D) hold 0.061 (u_loop_filter/code_error[8]$_DFFE_PP_/SCD) slew 2 cap 0
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    eco: repaired func fast setup 0.000 (scan_lockup_4_4/D) hold 0.036 (u_frame_sync/report_bits[63]$_DFFE_PP_/SCD) slew 2 cap 0

Once extracted, 26 of the swapped ``buf_12`` still gave 0.060 to 0.068 ns at ss, 12 to 27 um from
their pins with 8.5 to 11.4 fF of load. Antenna repair took three rounds (15, 10 and 1 nets), and
the run then stopped in ``check_placement`` on a diode that antenna repair had put beside a tie cell.
Fill and the last check now run without the tie cells' padding, as the flow's own fill step does.

``eco-3`` also rerouted the nets of every resized cell, took the antenna diodes off each rerouted
net, and put a new ``buf_12`` beside each SRAM pin, on the empty rows along the pin edges, with its
feeder swapped to ``buf_4``. The router then detoured nets by up to 2 mm (``ch_carrier_word[108]``
from 49 to 406 fF), and 131 pins were over the slew limit at ss. ``eco-4`` went back to swapping
the driver but kept the other two changes (1,259 nets, 943 diodes): 2-pin nets such as
``u_trk1/_0655_`` grew from 23 to 189 fF, and 111 pins were over. Both were stopped after the shift
session, so the rows at the pin edges were not tried alone. ``eco-5`` reroutes only the nets whose
pins changed or moved, as ``eco-2`` did.

``eco-5`` rerouted only the nets whose pins changed or moved, as ``eco-2`` did, and also gave the
read-port address pins (``addr1``) a ``buf_12``, which found no room beside them and were legalized
77 to 113 um away. It ran to the end:

::

    eco: sram address and mask pins, 90 drivers swapped to buf_12, 62 buf_12 added
    eco: 179 cells added, 392 resized or moved, 962 nets to route again
    eco: 3 cells added, 0 resized or moved, 6 nets to route again
    [INFO ANT-0002] Found 13 net violations.   (then 9, 1 and 0)
    eco: final func fast setup 0.000 (scan_lockup_4_4/D) hold 0.029 (u_frame_sync/report_bits[63]$_DFFE_PP_/SCD) slew 2 cap 0
    eco: final shift fast setup 0.000 (scan_lockup_4_4/D) hold 0.030 (u_fe_fifo/u_read_gray_sync/stage1[2]$_DFF_PN0_/D) slew 2 cap 0

``signoff run --only slack,electrical,clocks,routing,antenna`` on its GDS and final database, with
a copy of the configuration that names the variant:

::

    PASS  antenna      1 of 1 items passed, 210 s
    FAIL  electrical   13 of 19 items passed, 376 s
            fail slew/func/ss_100C_1v60: 53 pins over; worst u_pmap0/u_sram/addr1[1] 0.3334 ns (at most 0.06), u_pmap0/u_sram/addr1[0] 0.3032 ns (at most 0.06)
            fail slew/func/tt_025C_1v80: 4 pins over; worst u_pmap0/u_sram/addr1[1] 0.2059 ns (at most 0.06), u_pmap0/u_sram/addr1[0] 0.1888 ns (at most 0.06)
            fail slew/func/ff_n40C_1v95: 2 pins over; worst u_pmap0/u_sram/addr1[1] 0.1449 ns (at most 0.06), u_pmap0/u_sram/addr1[0] 0.1334 ns (at most 0.06)
    PASS  slack        42 of 42 items passed, 377 s
    PASS  clocks       13 of 13 items passed, 592 s
    PASS  routing      5 of 5 items passed, 688 s

Every pin over is an SRAM input. At ss, 27 are port 0 address and mask pins (0.0601 to 0.0921 ns,
the worst ``u_region/u_sram/wmask0[1]``) and 26 are read-port address pins. At tt and ff only
read-port pins are over: ``addr1[0]`` and ``addr1[1]`` of ``u_pmap0``, and at tt also
``u_msgq/u_sram/addr1[0]`` (0.0618 ns) and ``u_region/u_sram/addr1[1]`` (0.0601 ns), which the moved
buffers made worse. The setup figure of 0.000 ns is the lockup latches' time borrowing, as in
``signoff-1``, and the electrical items of shift mode repeat those of func.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``route-2`` (signoff-1)
     - ``eco-5``
   * - setup, func, ss
     - -0.046 ns, 5 endpoints
     - met
   * - hold, func, ss / tt / ff
     - 0.385 / 0.113 / 0.064 ns
     - 0.359 / 0.107 / 0.042 ns
   * - hold, shift, ss / tt / ff
     - -0.121 / -0.072 / -0.045 ns
     - 0.095 / 0.051 / 0.030 ns
   * - pins over the slew limit, ss / tt / ff
     - 113 / 86 / 86
     - 53 / 4 / 2
   * - pins over the capacitance limit, ss / tt / ff
     - 4 / 3 / 2
     - 0 / 0 / 0
   * - worst register clock-pin slew, tt
     - 157.5 ps
     - 136.3 ps
   * - clock skew figure
     - 0.990 ns
     - 0.969 ns
   * - signal wire length
     - 2,911,197 um
     - 2,902,697 um
   * - routing, antenna
     - pass
     - pass

The fourth try of ``eco-1``'s func session wrote its database and then stopped with ``invalid
command name "slew"`` at the top level of ``eco.tcl``. The global variable of that name was renamed,
and the error did not come back in ``eco-5``; its cause was not found. The checks other than the five
above were not run on ``eco-5``.

``eco-6`` on route-3
--------------------

``eco-6`` is the stage on the routed database of ``route-3``, as ``make signoff`` runs it, with a
first session of its own (flow/eco_skew.tcl) that rebalances the core_clk branches on the extracted
wires and puts as many clkbuf_8 at axi_clk's root as make up core_clk's higher mean:

::

    eco: core_clk branches against the latest register at 4.032 ns, 48 clkbuf_8 added
    eco: core_clk mean up by about 0.289 ns, axi_clk mean then -0.461 ns from it at ss, 2 clkbuf_8 at its root
    eco: input func slow setup 0.000 (scan_lockup_3_2/D) hold 0.053 (...) slew 101 cap 2
    eco: repaired func slow setup 0.000 (scan_lockup_3_2/D) hold 0.344 (...) slew 0 cap 0
    eco: repaired func fast setup 0.000 (scan_lockup_3_2/D) hold 0.050 (...) slew 0 cap 0

The repairs met every slew, capacitance and hold limit on placement-estimated wires for the changed
nets. The func session's detailed route then stopped on a pin without an access point::

    [ERROR DRT-1231] Pin u_fe_decimator/next_sample_count\[1\]$_DFFE_PN0P_/RESET_B does not have access point

flow/eco_load.tcl now takes that cell's nets off and routes again, which it did, but the router
ended with 1,338 violations (1,008 met1 shorts, 330 spacing) that did not move in the later
iterations, all below the upper SRAMs around y = 1,461 to 1,478 um. The new buf_12 drivers of the
read-port address pins (``addr1``) had been legalized up to 108 um from their pins into that
channel, where the router had no room. The last session then stopped in global routing::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

So ``eco-6`` made no database, and the release stays on ``route-3``. ``eco-5`` on ``route-2`` had
shown the same read-port drivers legalized far from their pins and making 24 pins worse, so
flow/eco.tcl now keeps the SRAM step to port 0 (``addr0``, ``wmask0``), as before ``eco-5``. The stage
was not run again after that change: it needs a run on ``route-3`` that reaches a clean route, for
which this session had no time.

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - ``route-3`` (signoff-2)
     - ``eco-6``, after the func repairs
   * - slew / capacitance pins over
     - 101 / 2
     - 0 / 0, placement-estimated on changed nets
   * - func hold
     - as signed off
     - +0.344 ns (+0.050 ns at ff)
   * - router violations
     - 0
     - 1,338, not cleared

``eco-7`` and ``eco-8`` on route-3
----------------------------------

``eco-7`` ran the stage as ``eco-6`` left it, with three changes: the SRAM step kept to port 0, the
synthesis of the current RTL (run ``rtlfix``, runs/rtl_check.rst) became the ECO's netlist of record,
and the func session repaired setup before hold. Its skew session gave the same 48 branch buffers as
``eco-6``. The func repairs met every limit on their estimates but the two tied read-port pins of
``u_pmap0``::

    eco: 108 cells added, 372 resized or moved, 743 nets to route again
    eco: repaired func slow setup 0.000 (scan_lockup_3_2/D) hold 0.344 (...) slew 2 cap 0
    eco: repaired func fast setup 0.000 (scan_lockup_3_2/D) hold 0.050 (...) slew 2 cap 0

The detailed router again stopped on ``u_fe_decimator/next_sample_count[1]``'s ``RESET_B``
(DRT-1231) after its second iteration, and routed again from 7,983 violations down to 1,250 (942
shorts, 308 spacing, 954 of them on met1) by the sixth iteration, where the count stayed to the
64th. Of those 1,250, 916 lay more than 5 um from any cell that the ECO had added, resized or moved,
most of them in the east half between x = 1,900 and 2,700 um and y = 700 and 1,300 um; 432 touched
a net of a cell resized in place. The route session then stopped in setup repair with GRT-0703, as
in ``eco-6``.

``eco-8`` left out the skew session (``ECO_SKEW`` = 0), and shortened the delay cells on func setup
paths at ss (below). Its router stood at 1,333 violations after the same two iterations and met
the same DRT-1231. A copy with the global-routing layer adjustments at 0 in the ECO sessions, so
that the incremental global router counts every track, stood at 1,340 at the same point. Both were
stopped there. So neither the branch buffers nor the global router's capacity is the cause; the
incremental detailed route of about 740 changed nets through the routed block does not converge on
``route-3``. ``eco-9`` therefore routes the whole block again in its last session
(``eco::unroute``, flow/eco_load.tcl), on the global routes that the database keeps, as the flow
routed ``route-3`` with no violation.

The scan input ports that miss their func budget at ss do so through the flow's hold cells::

    eco: u_power/hold7629 shortened to dlygate4sd1_1 on the path to u_power/square_carry[15]$_DFF_P_/SCD
    eco: hold7622 shortened to dlygate4sd1_1 on the path to u_region/rdata[10]$_DFF_P_/SCD
    eco: 5 delay cells shortened on setup paths

Each ``dlygate4sd3_1`` (1.17 ns at ss) on a path within 0.25 ns of its setup limit becomes a
``dlygate4sd1_1`` (0.44 ns), ahead of setup repair; shift mode's own hold repair follows in the next
session.

``eco-9``: the whole block routed again
---------------------------------------

``eco-9`` is ``make eco ECO_INPUT=/var/cache/columbine_dcr/route3/6_final.odb`` with the scripts of
commit 2ddf290: no skew session, the func session routed for ten iterations only, and every signal
wire taken off in the last session, which the detailed router then routed whole on the global
routes kept in the database. It took 2 h 50 min on this machine (4 threads, 8 for routing).

The func session found the route-3 misses on the kit's extraction and repaired them::

    eco: input func slow setup -0.188 (u_power/square_carry[15]$_DFF_P_/SCD) hold 0.381 (...) slew 102 cap 2
    eco: sram address and mask pins, 89 drivers swapped to buf_12, 1 buf_12 added
    eco: sram output buffers free for repair: 224
    eco: core_clk_branch_3_4_clk_repeater drives 1 pins of core_clk_branch_3_4_clk, 1.500 ns at ss
    eco: 5 delay cells shortened on setup paths
    [INFO RSZ-0039] Resized 281 instances.
    [INFO RSZ-0038] Inserted 54 buffers in 70 nets.
    [INFO RSZ-0032] Inserted 47 hold buffers.
    eco: 104 cells added, 378 resized or moved, 740 nets to route again

Its ten-iteration route stopped at 1,334 violations, as before; the shift session needed no hold
cell (shift hold +0.080 ns at ff on those wires), nor did the last session's setup and hold repair.
The whole detailed route then went 27,466, 10,535, 9,103, 1,115, 115, 24 and 0, as the flow's own
route of ``route-3`` did (27,192 to 0 in seven iterations). Antenna repair took three rounds (19, 6
and 1 nets, 170 diodes), each routed clean, and ``check_antennas`` then found none. The final
database, extracted again and timed in both modes::

    eco: final func slow setup 0.000 (scan_lockup_3_2/D) hold 0.424 (...) slew 52 cap 0
    eco: final func fast setup 0.000 (scan_lockup_3_2/D) hold 0.076 (u_trk2/g2[3]$_DFFE_PP_/SCD) slew 2 cap 0
    eco: final shift slow setup 0.000 (scan_lockup_3_2/D) hold 0.257 (...) slew 52 cap 0
    eco: final shift fast setup 0.000 (scan_lockup_3_2/D) hold 0.076 (u_trk2/g2[3]$_DFFE_PP_/SCD) slew 2 cap 0

The two pins over at every corner are ``u_pmap0``'s tied ``addr1[0]`` and ``addr1[1]``; the other 50
at ss are SRAM address and mask pins over 0.06 ns. The report's own line for those pins gave
``0.0700 ns, 4 over 0.06 ns``: its slew helper read ``report_slews`` at two digits. Read again at four
digits on the same database and extraction (ss, an OpenSTA session apart), 50 of the 90 pins lie over
0.06 ns, from 0.0578 to 0.0666 ns (``u_pmap0/u_sram/wmask0[1]``), against 0.0600 to 0.0741 ns with the
``buf_8`` of ``route-3``. The helper now reads four digits (flow/eco_load.tcl); ``eco-9`` was not run
again after that change, which moves no repair but the func session's two clock steps, whose
margins were read from the same rounded figures.

``signoff-3`` is the complete sign-off of ``eco-9`` (runs/signoff.rst).

Not fixed
---------

The tied read-port address pins ``addr1[0]`` and ``addr1[1]`` of ``u_pmap0`` face the core's south
edge, where ``u_pmap0`` stands flush with the core's corner, and their tie nets (92 and 113 fF) reach
them round the macro: 0.219 and 0.162 ns at ss in ``signoff-2``. No cell can stand nearer, and a
``buf_12`` ahead of them made them worse in ``eco-5``. The read port is deselected and its address
never switches, so these pins are listed as macro pins with that reason, and sign-off holds them to
the design limit. A change of the floorplan (a row gap below ``u_pmap0``) would let a tie cell stand
beside them.

No cell of the kit holds the SRAM address and mask pins to the run-time view's 0.06 ns at ss: at
the pin's 6.9 fF the fastest, a ``buf_12``, gives 0.045 ns by its own 20-80% measure, which the
macro's 10-90% measure makes 0.060 ns, before any wire. ``eco-9`` brought them to 0.0578 to 0.0666
ns. Sign-off holds these listed pins to the SDC's 1.5 ns design limit; the plan's 0.06 ns is not met
on 50 of 90 pins at ss. The empty rows along the pin edges, 3 um from the pins, were tried only
together with the changes that made ``eco-3`` detour, so a placement nearer the pins is not settled.

The core_clk branch balance (flow/eco_skew.tcl) is left out of the stage. ``eco-9``'s clock repeater
on ``core_clk_branch_3_4_clk`` and its whole detailed route moved core_clk's insertion at ss from
3.932 to 4.080 ns and its skew from 0.903 to 1.049 ns (scripts/clock_tree.tcl on the flow's SPEF).
