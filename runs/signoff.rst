First sign-off run
==================

Run ``signoff-1`` was the first complete ``signoff run signoff/columbine_dcr.toml`` (every check, both
modes, ss, tt and ff) on the GDS and final database of ``route-2``, with ``-j 10 --record``. It took 60
minutes, most of it in KLayout's DRC. Its verdict lines:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  bench        15 of 15 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 222 s
    FAIL  crossings    6 of 7 items passed, 257 s
    PASS  grid         7 of 7 items passed, 440 s
    PASS  parasitics   3 of 3 items passed, 560 s
    FAIL  electrical   7 of 19 items passed, 560 s
    PASS  corners      12 of 12 items passed, 571 s
    FAIL  slack        38 of 42 items passed, 572 s
    PASS  antenna      1 of 1 items passed, 606 s
    PASS  placement    4 of 4 items passed, 634 s
    PASS  gatesim      18 of 18 items passed, 743 s
    PASS  macros       11 of 11 items passed, 794 s
    PASS  exceptions   3 of 3 items passed, 911 s
    PASS  constrained  19 of 19 items passed, 911 s
    FAIL  clocks       11 of 13 items passed, 912 s
    PASS  sdc          23 of 23 items passed, 915 s
    PASS  power        5 of 5 items passed, 934 s
    PASS  routing      5 of 5 items passed, 1158 s
    PASS  ir           2 of 2 items passed, 1230 s
    PASS  mutants      2 of 2 items passed, 1248 s
    PASS  lvs          11 of 11 items passed, 2161 s
    FAIL  rtl          5 of 6 items passed, 3045 s
    PASS  drc          3 of 3 items passed, 3573 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL columbine_dcr (not signed off): 24 passed; failed: rtl, crossings, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

and the failing items, each cut at 230 characters:

::

    fail other/core_rst_n: core_rst_n, axi_rst_n, fe_rst_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
    fail slew/func/ss_100C_1v60: 113 pins over; worst u_region/wire6917/A 2.319 ns (at most 1.5), ANTENNA_2235/DIODE 2.319 ns (at most 1.5); listed pins need set_max_transition on the design
    fail capacitance/func/ss_100C_1v60: 4 pins over; worst u_region/wire6918/X 284.6 fF (at most 198.7), u_region/u_sram/dout0[2] 55.06 fF (at most 27.56)
    fail setup/func/ss_100C_1v60: -0.046478 ns (at least 0), scan_in[6] to u_frame_sync/report_bits[68]$_DFFE_PP_/SCD; 5 of 24710 endpoints miss, by 0.1803 ns in all
    fail hold/shift/ss_100C_1v60: -0.12063 ns (at least 0), u_fe_fifo/read_gray[1]$_DFFE_PN0N_/Q to u_fe_fifo/u_read_gray_sync/stage1[1]$_DFF_PN0_/D; 2 of 24697 endpoints miss, by 0.2199 ns in all
    fail hold/shift/tt_025C_1v80: -0.071633 ns (at least 0), u_fe_fifo/read_gray[1]$_DFFE_PN0N_/Q to u_fe_fifo/u_read_gray_sync/stage1[1]$_DFF_PN0_/D; 2 of 24697 endpoints miss, by 0.1306 ns in all
    fail hold/shift/ff_n40C_1v95: -0.044695 ns (at least 0), u_fe_fifo/read_gray[1]$_DFFE_PN0N_/Q to u_fe_fifo/u_read_gray_sync/stage1[1]$_DFF_PN0_/D; 2 of 24697 endpoints miss, by 0.08034 ns in all
    fail registers: 397 of 11135 registers' next states differ from the RTL: u_trk0.early_i[10], u_trk0.early_i[11], u_trk0.early_i[12], u_trk0.early_i[13], u_trk0.early_i[14] and 392 more

The slew and capacitance items at tt, at ff and in shift mode are left out above. The clock check's
two failing items were printed only in report.json: ``slew/func/tt_025C_1v80`` and
``slew/shift/tt_025C_1v80``, 157.51 ps (at most 150) at one clock pin.

The crossings check failed on one configuration entry. Shift mode now holds the resets inactive by
case analysis, so the entry that named them for shift matched nothing. Without it, ``signoff run
--only crossings`` passed 7 of 7 items on the same database.

The electrical misses sit on long nets around ``u_region``. ``u_region/wire6917``, a buffer that the
repair after global routing added, drives a net whose antenna diode came later, and reaches 2.319 ns
at ss against 1.5 ns. The SRAM output ``u_region/u_sram/dout0[2]`` drives 55 fF against its 27.56 fF
limit, and the SRAM's wmask0 pins see up to 0.194 ns at tt against the 0.06 ns that the run-time view
states. The setup miss (-0.046 ns on 5 endpoints at ss) is on ``scan_in[6]`` in func mode, whose
10 ns budget on core_clk is the project's own, and the hold miss in shift (-0.121 ns on 2 endpoints at
ss) is from the falling-edge ``u_fe_fifo/read_gray[1]`` into its synchronizer, both on ``scan_clk``.
All are repairs on extracted wires, for a scripted ECO on the routed database, which this run did not
include.

The clock check failed on the slew at one clock pin at tt, 157.5 ps against 150 ps at
``u_reg_bank/ch_start_count[8]``, the end of an axi_clk leaf, in both modes. Every port register lay
within its clock's bound of the mean arrival.

The rtl check found 397 of 11,135 registers whose next state differs from the RTL, all in the four
tracking channels (``early_i``, ``early_q`` and ``sum_digit[3]`` to ``[5]``), next to 217 registers
of the same accumulators that it could not pair with the RTL, since synthesis re-encoded them. The
bench passes on the synthesized and the final netlist (gatesim, 18 of 18, with ``test=trk`` comparing
every dump with the model), and the final netlist was proved equal to the synthesized one (equiv).
No proof of those registers against the RTL was made in this run.

The run's main figures went to runs/signoff.csv (``--record``): 63,573 placed cells, 46.9%
utilization, 118.9 mW at the workload (46.0 mW of it the SRAMs as the configuration counts them),
0.089% static drop, 2.91 m of wire.

Project scripts on route-2
--------------------------

Each script read ``6_final.odb`` of ``route-2`` and, for timing, the flow's ``6_final.spef``
(OpenRCX with the kit's maximum rules), through the targets that ``make signoff`` runs.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Figures
   * - lane skew, ss (``make lane-skew CORNER=ss``)
     - PASS
     - data minus clock -0.108 to +0.764 ns, lanes within 0.029 ns
   * - lane skew, ff
     - PASS
     - -0.057 to +0.171 ns, lanes within 0.011 ns
   * - clock tree, ss (``make clock-tree CORNER=ss``)
     - FAIL
     - core_clk 3.127 to 3.860 ns, skew 0.734 ns; axi_clk mean +0.492 ns from core_clk's;
       fe_clk at most 2.243 ns
   * - clock tree, ff
     - PASS
     - core_clk 1.195 to 1.640 ns, skew 0.444 ns; axi_clk mean +0.193 ns; fe_clk at most 0.843 ns
   * - floorplan check (``make check-floorplan``)
     - PASS
     - 23 items, 47.5% utilization after routing, chains of 1,313 and 1,314 flops, no met5 signal
       wire, nothing in the keep-out
   * - scan shift simulation (``make scan-sim``) on ``6_final.v``
     - PASS
     - every chain shifted, 0 wrong bits
   * - four-state reset check (``make xcheck``)
     - PASS
     - 400 cycles, no unknown control output
   * - utilization (``make utilization``, on the floorplan)
     - PASS
     - 45.96% of the core less the keep-out, against 46% +- 1

The clock tree's late arrivals carry the SDC's 5% derate. With extracted wires the gated tracking
branches came out later than the placement estimate, so the skew that ``cts-4`` met (0.449 ns at ss)
grew to 0.734 ns, and the insertion rose from 3.827 to 3.860 ns. Both stand in signoff/pending.

The floorplan check counts a port register only where at most the port's own buffer stands between
it and the pin. After repair some port nets carry a second buffer, so the routed database showed 39
port registers against 109 on the placed one, and the registers behind two buffers were not measured
by this run.


Second sign-off run
-------------------

Run ``signoff-2`` was a complete ``signoff run`` (``-j 6``) on the GDS and final database of
``route-3``, with the configuration's files pointed at the flow's own result (the ECO run on it had
stopped) and without the rebuilt check. It took 66 minutes. Its failing lines:

::

    FAIL  electrical   9 of 19 items passed, 1025 s
            fail slew/func/ss_100C_1v60: 101 pins over; worst u_region/dout0_4_buffer6589/X 2.427 ns (at most 1.512), u_pmap0/u_sram/addr1[1] 0.2192 ns (at most 0.06)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_region/dout0_4_buffer6589/X 628.5 fF (at most 353.4), u_reg_bank/place6015/X 210.6 fF (at most 198.7)
            fail slew/func/tt_025C_1v80: 2 pins over; worst u_pmap0/u_sram/addr1[1] 0.1515 ns (at most 0.06), u_pmap0/u_sram/addr1[0] 0.1142 ns (at most 0.06)
    FAIL  slack        41 of 42 items passed, 1048 s
            fail setup/func/ss_100C_1v60: -0.18512 ns (at least 0), scan_in[2] to u_power/square_carry[15]$_DFF_P_/SCD; 5 of 24711 endpoints miss, by 0.7464 ns in all
    FAIL  rtl          5 of 6 items passed, 3298 s
            fail registers: 1 of 11135 registers' next states differ from the RTL: u_region_match.compare_equal
    PASS  drc          3 of 3 items passed, 3958 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL route3 (not signed off): 26 passed; failed: rtl, slack, electrical, record

The record item failed only because the run carried another name than the recorded one. Against
``signoff-1``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-1`` on ``route-2``
     - ``signoff-2`` on ``route-3``
   * - rtl
     - 397 registers
     - 1 register
   * - crossings
     - 6 of 7 (a stale entry)
     - 6 of 6
   * - slew / capacitance pins at ss
     - 113 / 4
     - 101 / 2
   * - func setup at ss
     - -0.046 ns, 5 endpoints
     - -0.185 ns, 5 endpoints
   * - shift hold at ss / tt / ff
     - -0.121 / -0.072 / -0.045 ns
     - +0.258 / +0.159 / +0.083 ns
   * - clock-pin slew at tt
     - 157.5 ps on 1 pin
     - within 150 ps
   * - IR drop, power
     - 0.089%, 118.9 mW
     - 0.080%, 118.9 mW
   * - DRC, LVS
     - 0, clean
     - 0, clean

Most of the 101 slew pins at ss lie on two nets: the buf_4 that placement put at ``u_region``'s
``dout0[4]`` and kept untouched drives a long net at 2.427 ns, and the tied read-port address pins
``addr1[0]`` and ``addr1[1]`` of ``u_pmap0`` face the core's south edge, where no cell can stand. The
scan_in setup miss is the same kind as in ``signoff-1``: a hold delay cell from the flow's repair on
the port net against the project's 10 ns budget in func mode.

Release run
-----------

``signoff run signoff/columbine_dcr.toml -D variant=base --release -j 12`` ran once on the same
database, the committed configuration with the views of ``route-3`` under ``[[rebuilt]]``. It took
58 minutes. Its verdict, as it came::

    PASS  rebuilt      3 of 3 items passed, 0 s
    FAIL  rtl          5 of 6 items passed, 2459 s
    PASS  drc          3 of 3 items passed, 3464 s
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 64, recorded as 66 (within 0.02)
    SIGNOFF FAIL columbine_dcr (not signed off): 27 passed; failed: rtl, slack, electrical, record

The electrical, slack and rtl items fail as in ``signoff-2``. The record item compares the run's
figures with runs/signoff.csv, which holds ``signoff-1``'s; the release bars do not allow a run to
write the record, and no third complete run was made to record ``route-3``.

Third sign-off run
------------------

Run ``signoff-3`` was the complete ``signoff run signoff/columbine_dcr.toml -j 12 --out
build/signoff/full --record`` on the GDS and final database of ``eco-9`` (runs/eco.rst), the
committed configuration with the views of ``eco-9`` under ``[[rebuilt]]``. It took 64 minutes, with
the release run below started 15 minutes after it. Its lines, each cut::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  crossings    6 of 6 items passed, 204 s
    FAIL  electrical   19 of 21 items passed, 493 s
            fail pending/slew/*: nothing fails under the pending row columbine_dcr:electrical:slew/*: remove the row
            fail pending/capacitance/*: nothing fails under the pending row columbine_dcr:electrical:capacitance/*: remove the row
            note: 152 listed macro pins are held to the SDC's limits in place of their own
    FAIL  slack        42 of 43 items passed, 497 s
            fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row columbine_dcr:slack:setup/func/ss_100C_1v60: remove the row
    PASS  gatesim      18 of 18 items passed, 594 s
    PASS  clocks       13 of 13 items passed, 842 s
    PASS  lvs          11 of 11 items passed, 2260 s
    PASS  rtl          6 of 6 items passed, 2387 s
    PASS  drc          3 of 3 items passed, 3639 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL columbine_dcr (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, levels, faults, record

Every limit item of the electrical and slack checks passed; the three failing items are the pending
rows that the ECO had made stale, which were then removed from signoff/pending. Against
``signoff-2``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-2`` on ``route-3``
     - ``signoff-3`` on ``eco-9``
   * - rtl
     - 1 register
     - 11,135 of 11,135 proved
   * - slew / capacitance pins over at ss
     - 101 / 2
     - 0 / 0 (152 SRAM pins listed)
   * - func setup at ss
     - -0.185 ns, 5 endpoints
     - 0.000 ns (a lockup latch), none missed
   * - func hold at ss / tt / ff
     - +0.381 / +0.159 / +0.083 ns
     - +0.424 / +0.160 / +0.076 ns
   * - shift hold at ss / tt / ff
     - +0.258 / +0.159 / +0.083 ns
     - +0.257 / +0.156 / +0.076 ns
   * - clock-pin slew at tt
     - within 150 ps
     - 142.5 ps
   * - core_clk port registers from the mean at ss
     - within 0.5 ns
     - 0.489 ns (``u_mem_window/wake_irq``, behind the ECO's clock buffer)
   * - IR drop, power
     - 0.080%, 118.9 mW
     - 0.079%, 118.9 mW
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - placed cells
     - 63,653
     - 63,927

The listed SRAM pins are the address and mask pins of port 0 (``addr0``, ``wmask0``) and the tied
address pins of the deselected read port (``addr1``), held to the SDC's 1.5 ns design limit
(signoff/columbine_dcr.toml gives the reasons). Their own figures are in runs/eco.rst: 0.0578 to
0.0666 ns at ss on port 0, against the run-time view's 0.06 ns, and 0.221 ns on ``u_pmap0``'s
``addr1[0]``.

Release run on eco-9
--------------------

Run ``release-2`` was ``signoff run signoff/columbine_dcr.toml -j 8 --out build/signoff/release2
--release`` on the same database, started 15 minutes after ``signoff-3`` and after the three stale
rows had left signoff/pending. It took 59 minutes. Its last lines::

    PASS  electrical   19 of 19 items passed, 578 s
            note: 152 listed macro pins are held to the SDC's limits in place of their own
    PASS  slack        42 of 42 items passed, 584 s
    PASS  rtl          6 of 6 items passed, 2379 s
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pass_cycles=4112 synth_cells=55494 ... setup_slack_ns=0 hold_slack_ns=0.07574 ... excepted_endpoints=64 max_delays_ns=22.8
    SIGNOFF PASS columbine_dcr: 31 passed; not applicable: frozen, levels, faults

Its record item compared the run's figures with the ones ``signoff-3`` had written to
runs/signoff.csv. The project's own clock tree script, which sign-off does not run, still fails
core_clk at ss (signoff/pending).

``signoff-4`` and ``release-3`` on ``eco-10``
---------------------------------------------

Run ``signoff-4`` is the sign-off step of the clean-checkout ``make signoff SIGNOFF_FLAGS=--record``
(run ``clean-1``, runs/clean.rst), on ``eco-10``. It took 54 minutes (DRC 3,220 s, LVS 1,889 s and the
rtl check 2,116 s of it, in parallel). Its verdict::

    SIGNOFF FAIL columbine_dcr (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
    figures: bench_pass_cycles=4112 synth_cells=55494 ... setup_slack_ns=0 hold_slack_ns=0.058991 ... excepted_endpoints=68 max_delays_ns=22.8

The rebuilt check compared the views it had just built with those of ``eco-9`` in views/: the LEF was
equal, and 549 (ff) and 568 (ss) Liberty entries differed, the first of them FE_CLK's own arcs
(0.555 against 0.280 ns at ff), since the fe_clk tree of ``route-4`` differs. Its figures went to
runs/signoff.csv, and its views to views/ (``make views-commit``).

Run ``release-3`` was ``signoff run signoff/columbine_dcr.toml --release -j 12 --out
build/signoff/release3`` on the same database, with the views of ``eco-10`` committed. It took 63
minutes, part of it beside another run. Its last lines::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 790 s
    PASS  slack        42 of 42 items passed, 820 s
    PASS  clocks       13 of 13 items passed, 1103 s
    PASS  lvs          11 of 11 items passed, 2063 s
    PASS  rtl          6 of 6 items passed, 2250 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS columbine_dcr: 31 passed; not applicable: frozen, levels, faults

The project's own clock tree script, which sign-off does not run, still fails core_clk at ss
(signoff/pending, runs/clean.rst).

``signoff-6`` and ``release-4`` on ``eco-12``
---------------------------------------------

Run ``clean-2`` (runs/clean.rst) built the layout of ``eco-10`` again from an empty build folder, byte
for byte, as ``eco-12``. Its first sign-off run (``signoff-5``) failed the rebuilt check on the order
of the ``FE_D`` pins' timing groups in the Liberty models, which flow/views_timing.tcl now sorts; the
models were committed again in that order. Its ``make signoff`` at 7991857 then gave, in
``signoff-6``::

    SIGNOFF PASS columbine_dcr: 31 passed; not applicable: frozen, levels, faults

with the rebuilt check and the record check (against ``signoff-4``'s figures) passing. Run
``release-4`` was ``signoff run signoff/columbine_dcr.toml --release -j 12 --out
build/signoff/release4`` in the same checkout, on ``eco-12``, and took 56 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 2033 s
    PASS  rtl          6 of 6 items passed, 2235 s
    PASS  drc          3 of 3 items passed, 3370 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS columbine_dcr: 31 passed; not applicable: frozen, levels, faults

The project's clock tree script still fails core_clk at ss (3.712 ns and 0.624 ns), as on ``eco-10``.
