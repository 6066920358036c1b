The clean-checkout make signoff (clean-1)
=========================================

Run ``clean-1`` is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh checkout with an empty build
folder, on this machine (15 cores): synthesis of the current RTL, floorplan, placement, clock tree and
routing (the base variant, here called ``route-4``), the scripted ECO on its routed database
(``eco-10``, the eco variant), the hand-off views, the complete sign-off run (``signoff-4``) and the
project's own scripts. Synthesis to placement ran at commit ad94c02, the clock tree and routing at
94e5aab (after the two stops below), the ECO at 508dbec, and sign-off after it. What changed later in
the repository lies outside each stage's inputs: the sign-off step of flow/flow.mk, and the ECO
script's change for ``eco-11`` (below), taken back; the ECO's input digest, computed again at the
release commit, equals the run's. Figures come from the logs and reports of the run named; none was
edited.

Two stops before the run of record
----------------------------------

The first attempt stopped in global routing, in the antenna repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_msgq/dout0_19_buffered6100

Placement marks the nets between the SRAM pins and their buffers dont_touch, against the timing
repairs, and the antenna repair cannot join a diode to such a net. route-3 had not met it. The
repair now lifts those marks around itself and sets them again (flow/antenna_repair.tcl, in global
routing, detailed routing and the ECO): 321 nets in ``route-4``.

The second attempt showed at the clock tree::

    clock fe_clk slow: 77 sinks, insertion 2.808 to 4.598 ns, mean 4.271

against the specification's 3.0 ns. The tree builder had moved the fe_clk mux, the root's driver,
from beside its port (36, 1618) to the middle of its sinks (733, 1202). The mux then drove the wire
back to the capture flops' clock buffer at the port: 0.249 pF, a 1.97 ns slew and 2.06 ns through the
mux at ss. The axi_clk mux was already held beside its port for the same reason; flow/cts_prepare.tcl
now holds both. The run was stopped and restarted from the clock tree::

    clock fe_clk slow: 77 sinks, insertion 0.887 to 2.692 ns, mean 2.211
    front-end lane FE_D[0]: 2 delay cells, data minus clock 0.164 ns at ss, 0.047 ns at ff

Flow (route-4)
--------------

Synthesis gave 55,501 cells, the seven SRAMs among them, in 2 minutes. Stage times on this machine,
from the flow's logs: global placement 6.4 min, repair 13.8 min, clock tree 7.2 min, global route with
antenna repair 16.4 min, detailed route 66 min on 12 threads (26,989 violations after the first
iteration, 0 after the eighth; antenna rounds of 49, 6 and 1 nets), final report 3.3 min. At the tree,
placement-estimated::

    core_clk branch balance: 36 branches, 53 clkbuf_8 added, latest 3.367 to 3.569 ns at ss
    clock core_clk slow: 9853 sinks, insertion 3.167 to 3.797 ns, mean 3.395
    clock axi_clk slow: 592 sinks, insertion 2.987 to 3.536 ns, mean 3.401

ECO (eco-10)
------------

The ECO took about 50 minutes. The func session found the flow's misses on the kit's extraction and
repaired them; its incremental route of 701 nets went 7,174, 1,550, 1,313, 142, 2 and 0, so the last
session routed its own changes incrementally too (4, 1, 0) instead of routing the whole block again
(flow/eco_route.tcl), and two antenna rounds (64 and 4 nets) each routed clean. From
``6_eco_summary.txt``::

    eco: input func slow setup -0.161 (u_frame_sync/report_bits[167]$_DFFE_PP_/SCD) hold 0.248 (...) slew 102 cap 2
    eco: sram address and mask pins, 90 drivers swapped to buf_12, 0 buf_12 added
    eco: 6 delay cells shortened on setup paths
    eco: 70 cells added, 390 resized or moved, 701 nets to route again
    eco: final func slow setup 0.000 (scan_lockup_4_6/D) hold 0.409 (...) slew 55 cap 0
    eco: final func fast setup 0.000 (scan_lockup_4_6/D) hold 0.076 (...) slew 2 cap 0
    eco: final func typical clock pin slew 164.3 ps (u_snap0/u_sram/clk0), 3 over 150 ps
    eco: final func slow sram address and mask slew 0.0673 ns (u_msgq/u_sram/addr0[7]), 52 over 0.06 ns
    eco: final shift fast setup 0.000 (scan_lockup_4_6/D) hold 0.058 (...) slew 2 cap 0

The 55 slew pins at ss are the 52 SRAM address and mask pins over the views' 0.06 ns and the two
tied read-port pins of ``u_pmap0``; sign-off's own slew report at ss lists the same pins, with
``u_pmap0/u_sram/addr1[0]`` twice. All are listed as macro pins, which sign-off holds to the SDC's
1.5 ns. The clock-pin line counts SRAM clock pins too: three SRAMs hang on tree leaves
258 to 383 um away, at 152 to 165 ps at tt. Sign-off's clock-pin slew covers registers only (131.2 ps
at most, below).

A variant, ``eco-11`` (``make eco ECO_VARIANT=eco2`` at commit bbdb0fe), gave those three SRAM clock
pins a clkbuf_8 each beside the pin. They fell below 150 ps (130.7 ps at most over all clock pins),
but core_clk at ss went from 3.712 to 3.724 ns of insertion and from 0.624 to 0.639 ns of skew, both
already over their limits, so the change was taken back and ``eco-10`` stands.

Sign-off (signoff-4)
--------------------

``signoff run signoff/columbine_dcr.toml -j 12 --out build/signoff/full -D variant=eco --record``::

    SIGNOFF FAIL columbine_dcr (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
    fail views/columbine_dcr_ff_n40C_1v95.lib: 549 entries differ from build/views/columbine_dcr_ff_n40C_1v95.lib
    fail views/columbine_dcr_ss_100C_1v60.lib: 568 entries differ from build/views/columbine_dcr_ss_100C_1v60.lib
    PASS  drc          3 of 3 items passed, 3220 s
    PASS  lvs          11 of 11 items passed, 1889 s
    PASS  rtl          6 of 6 items passed, 2116 s

The only failure is the rebuilt check: the committed Liberty files were still those of ``eco-9``, on
another layout, and this run's are now committed. The LEF was equal. The release run after it
(``release-3``, runs/signoff.rst) compares them again. Figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - func setup / hold (ns)
     - 0.000 / +0.409
     - 0.000 / +0.114
     - 0.000 / +0.077
   * - shift setup / hold (ns)
     - 0.000 / +0.272
     - 0.000 / +0.114
     - 0.000 / +0.059
   * - core_clk port registers from the mean (ns, limit 0.5)
     - 0.264
     - 0.125
     - 0.073
   * - axi_clk port registers from the mean (ns, limit 0.77)
     - 0.171
     - 0.095
     - 0.060
   * - register clock-pin slew (ps, limit 150 at tt)
     -
     - 131.2
     -

Placed cells 63,109; utilization 46.9%; 2,921,695 um of wire; 119.4 mW; static IR drop 0.081%
(1.453 mV); router violations 0; DRC 0; LVS 11 of 11.

The project's scripts
---------------------

``make signoff`` then ran, on ``eco-10``:

- scan shift simulation: PASS, eight chains of 1,313 and 1,314 flops;
- four-state reset check: PASS;
- floorplan check: PASS, 0 of 120 port registers beyond 50 um of their pins, 47.5%;
- lane skew at ss and ff: PASS (runs/lane_skew_ss.rpt and runs/lane_skew_ff.rpt, on the hand-off
  SPEF);
- clock tree at ss: FAIL; at ff: PASS;
- Liberty check: PASS at both corners, 61 figures each, 0.4 ps at most at ss and 0.3 ps at ff;
- utilization: PASS, 45.97% at the floorplan.

The clock tree script, late arrivals with the 5% derate on the flow's SPEF:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss max / min / mean / skew (ns)
     - ff max / min / mean / skew (ns)
   * - core_clk
     - 3.712 / 3.088 / 3.387 / 0.624
     - 1.570 / 1.222 / 1.323 / 0.349
   * - axi_clk
     - 3.533 / 3.204 / 3.399 / 0.329
     - 1.410 / 1.269 / 1.351 / 0.141
   * - fe_clk
     - 2.570 / 0.900 / 1.985 / 1.670
     - 0.999 / 0.317 / 0.767 / 0.682

core_clk misses 3.5 ns and 0.6 ns at ss by 0.212 and 0.024 ns, against 4.080 and 1.049 ns on
``eco-9``: the ECO's incremental route kept the tree's wires, where ``eco-9`` had routed the whole
block again and put a repeater on one branch. The latest sink is ``u_trk3/code_word[17]``. axi_clk's
mean is +0.012 ns from core_clk's at ss and +0.028 ns at ff. fe_clk's skew is the capture flops' own
early buffer, which the lane delays match, not a limit.

The second clean-checkout make signoff (clean-2)
================================================

Run ``clean-2`` is ``make signoff``, with no flags, on a fresh clone of commit 9061a96 (tag ``v1.2``)
with an empty build folder, on this machine (15 cores). It was run to show that one ``make signoff``
from a clean checkout rebuilds the layout of ``clean-1`` and passes the rebuilt check against the
committed views.

Flow and ECO (route-5, eco-12)
------------------------------

Stage times, from the logs' dates: synthesis 2 min, floorplan 1 min, global placement 5.5 min,
repair 11.2 min, detailed placement 1.3 min, clock tree 6.6 min, global route with antenna repair
15.2 min, detailed route 63.4 min on 12 threads, final report and GDS 4.5 min; 1 h 51 min to GDS.
The ECO took 52 minutes.

Every result compared came out equal to ``clean-1``'s:

- the synthesized netlist (``1_2_yosys.v``), byte for byte;
- the figures that the placement and clock-tree logs print (the branch balance, the lane delays and
  the insertion of each clock at both corners), and the tree's SDC;
- the router's violation count after each iteration (26,989 after the first, 0 after the eighth);
- ``route-5``'s final netlist, byte for byte, and its SPEF apart from its date line, so ``route-5`` is
  ``route-4``;
- ``eco-12``'s final netlist and SPEF in the same way, and every ``eco:`` line of its logs, so
  ``eco-12`` is ``eco-10``.

The thread counts are pinned (4 a stage, 12 for global and detailed routing and the ECO's routes),
and the flow repeated exactly.

A stop in the first sign-off run (signoff-5)
--------------------------------------------

The sign-off run that ``make signoff`` started (``signoff-5``) failed the rebuilt check::

    FAIL  rebuilt      1 of 3 items passed, 0 s
        fail views/columbine_dcr_ss_100C_1v60.lib: 36 entries differ from build/views/columbine_dcr_ss_100C_1v60.lib:
        columbine_dcr/bus/FE_D[2]/timing/timing_type (hold_rising against hold_falling), ...

The LEF was equal. The two Liberty files of each corner held the same groups and values, but the
four timing groups of each ``FE_D`` pin, which is captured on both clock edges, stood in another
order: ``write_timing_model`` orders a pin's timing groups differently from one session to the
next, and the rebuilt check compares them in order. The run was stopped, with 24 checks passed and
drc, lvs, rtl and record still running. flow/views_timing.tcl now sorts each run of adjacent timing
groups by its text, which Liberty allows, since their order has no meaning (commit 16b0430). The
models of ``eco-10`` written again with it in ``clean-1``'s build equal ``clean-2``'s models sorted
the same way, byte for byte, and were committed (7991857).

The same checkout was then brought to 7991857 and ``make signoff`` run again. The flow's and the
ECO's stages were up to date by their input digests, since the views' generator is none of their
inputs, so make built the views again and ran the sign-off run (``signoff-6``) and the project's
scripts. The Liberty files of that third session equalled the committed ones byte for byte. The
lock check of ``signoff-5`` was N/A, since no locked limits could be found from the folder of the
first checkout; from the folder where the checkout was then moved it passed.

Sign-off (signoff-6)
--------------------

``signoff run signoff/columbine_dcr.toml -j 12 --out build/signoff/full -D variant=eco``, as
``make signoff`` runs it, at 7991857::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  rtl          6 of 6 items passed, 2198 s
    PASS  drc          3 of 3 items passed, 3351 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS columbine_dcr: 31 passed; not applicable: frozen, levels, faults

The record check compared the run's figures with those that ``signoff-4`` wrote to
runs/signoff.csv. Every figure in its report.json that the table of ``signoff-4`` above gives came out
the same: setup 0.000 ns in both modes at every corner, hold +0.409 / +0.114 / +0.077 ns (func) and
+0.272 / +0.114 / +0.059 ns (shift) at ss / tt / ff, 63,109 placed cells, 46.9% utilization,
2,921,695 um of wire, 119.4 mW, static IR drop 0.081% (1.453 mV), 0 router violations, DRC 0 and LVS
11 of 11. The run took 57 minutes, beside the release run below.

The project's scripts
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` then ran, on ``eco-12``:

- scan shift simulation: PASS;
- four-state reset check: PASS;
- floorplan check: PASS, 0 of 120 port registers beyond 50 um of their pins, 47.5%, eight chains of
  1,313 and 1,314 flops;
- lane skew at ss and ff: PASS, on the flow's SPEF lanes within 0.005 / 0.006 ns of each other at
  ss and 0.001 / 0.001 ns at ff (rise / fall edge);
- clock tree at ss: FAIL, core_clk insertion 3.712 ns and skew 0.624 ns, as on ``eco-10``; at ff:
  PASS, 1.570 and 0.349 ns;
- Liberty check: PASS at both corners, 61 figures each, 0.4 ps at most at ss and 0.3 ps at ff;
- utilization: PASS, 45.97% at the floorplan.

``make signoff`` exited with status 2, from the clock tree script at ss alone. That miss stays in
signoff/pending with its three attempts (runs/clock_trunk.rst).

``make views`` run after it in the same checkout wrote the LEF and both Liberty files again, each
equal byte for byte to the committed ones. runs/lane_skew_ss.rpt and runs/lane_skew_ff.rpt were
written again from ``eco-12`` with the hand-off SPEF (``make lane-skew-report RUN=clean-2``); they
differ from ``clean-1``'s only in the run's name.

Release run (release-4)
-----------------------

``signoff run signoff/columbine_dcr.toml --release -j 12 --out build/signoff/release4`` in the same
checkout at 7991857, on ``eco-12``, ran beside ``signoff-6`` and took 56 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3370 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS columbine_dcr: 31 passed; not applicable: frozen, levels, faults

The third clean-checkout make signoff (clean-3)
===============================================

Run ``clean-3`` is ``make signoff``, with no flags, on a fresh clone with an empty build folder, on
this machine, while the fourth core_clk attempt (runs/clock_trunk.rst) ran beside it. It was started
at commit 627e3dc. Once its flow had written the GDS, the run was stopped at the start of the ECO
and started again at 532377f in the same checkout, since the ECO's makefile had changed: the core_clk
rework was made optional (``ECO_SKEW``, off), after it had missed on ``route-4``. The flow's stages
were up to date by their input digests, so the second ``make signoff`` ran the ECO, the views, the
sign-off run (``signoff-7``) and the project's scripts. The clock and lane scripts now read the
hand-off SPEF of each corner.

Flow and ECO (route-6, eco-19)
------------------------------

The flow took 2 h 37 min to GDS, against ``clean-2``'s 1 h 51 min, because the ECO trials of the
fourth attempt shared the machine. Its final database (``6_final.odb``) and netlist equal
``route-4``'s byte for byte. The ECO (``eco-19``) took 1 h 13 min, for the same reason, and its final
netlist and SPEF (but for the date line) equal ``eco-12``'s. The ECO's report now also gives the worst
setup check on registers and SRAMs beside the lockup latches' 0.000 ns::

    eco: final func slow register setup 0.162 (u_power/square[14]$_DFF_P_/SCD)
    eco: final func typical register setup 1.345 (u_power/square[14]$_DFF_P_/SCD)
    eco: final func fast register setup 1.731 (u_power/square[14]$_DFF_P_/SCD)
    eco: final shift slow register setup 6.325 (u_fe_capture/fall_q[0]$_DFF_NN0_/D)
    eco: final shift typical register setup 7.943 (u_fe_capture/fall_q[0]$_DFF_NN0_/D)
    eco: final shift fast register setup 8.551 (u_fe_capture/fall_q[0]$_DFF_NN0_/D)

Sign-off and scripts (signoff-7)
--------------------------------

::

    SIGNOFF PASS columbine_dcr: 31 passed; not applicable: frozen, levels, faults
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1160 s
    PASS  drc          3 of 3 items passed, 3591 s
    PASS  lvs          11 of 11 items passed, 2186 s

The views built in this run equal the committed ones, and the record check found every figure at its
recorded value. The mutants check, now with the bench's ``test=select``, caught 29 of 30 and 19 of 20
(survivors 9 and 97, runs/mutants.rst), and gatesim passed 20 of 20 items. The scripts, with the
clock and lane scripts on the hand-off SPEF:

::

    SCAN PASS
    XCHECK PASS
    check: 0 failed
    lane skew: PASS, every lane within +-1.0 ns and within 0.3 ns of the others          (ss and ff)
    core_clk      3.987     3.185     3.462     0.802  u_trk3/code_word[17]$_DFFE_PN0P_/CLK, ...   (ss)
    clock tree: FAIL core_clk insertion 3.987 ns, more than 3.5 ns
    clock tree: FAIL core_clk skew 0.802 ns, more than 0.6 ns
    core_clk      1.452     1.184     1.279     0.267  u_trk3/code_word[17]$_DFFE_PN0P_/CLK, ...   (ff)
    clock tree: PASS, core_clk within 3.5 ns with 0.6 ns of skew, fe_clk within 3.0 ns
    liberty check: PASS, 61 figures within 5 ps, the largest difference 0.4 ps                  (ss)
    liberty check: PASS, 61 figures within 5 ps, the largest difference 0.3 ps                  (ff)
    utilization: PASS 45.97% is within 1.0 points of 46.0%

``make signoff`` exited with status 2, for the clock tree at ss alone, which stays in signoff/pending
(runs/clock_trunk.rst). No release run was made: release 1.3 (``release-4`` on ``eco-12``) stays the
hand-off, and ``eco-19`` is the same layout.

Fourth clean checkout (clean-4)
-------------------------------

After the tree stage's scripts were changed to select the core_clk distribution (``CLOCK_TREE``) and
the routing layers and cut resistances moved into shared files, ``make signoff`` was run once more
from a clean clone of caa9e37 with an empty build folder, on a new machine, with no lock folder
beside the clone. It started at 14:12 and ended at 17:30, CI sharing the machine for its first
12 minutes.

- Synthesis, the flow (``route-7``) to GDS in 1 h 30 min. The tree stage printed the same lines as
  ``route-4``::

      core_clk branch balance: 36 branches, 53 clkbuf_8 added, latest 3.367 to 3.569 ns at ss
      clock core_clk slow: 9853 sinks, insertion 3.167 to 3.797 ns, mean 3.395
      clock axi_clk slow: 592 sinks, insertion 2.987 to 3.536 ns, mean 3.401

- The ECO (``eco-20``) in 1 h 15 min. Its final summary lines equal those of ``eco-10`` above: setup
  0.000 ns at a lockup latch, register setup +0.162 / +1.345 / +1.731 ns (func) and +6.325 / +7.943 /
  +8.551 ns (shift), hold at ff +0.076 ns (func) and +0.058 ns (shift), 52 SRAM address and mask pins
  over 0.06 ns at ss (worst 0.0673 ns), three SRAM clock pins over 150 ps at tt (164.3 ps).
- ``make views`` rebuilt the hand-off views, and the sign-off run (``signoff-8``) gave::

      SIGNOFF PASS columbine_dcr: 30 passed; not applicable: lock, frozen, levels, faults
      PASS  rebuilt      3 of 3 items passed, 0 s
      PASS  record       16 of 16 items passed, 0 s

  Rebuilt compares the new views with the committed ones, so the layout is release 1.3's. Lock was
  not applicable only because the clone had no lock folder beside it; it passed in ``signoff-7``.
- The project's scripts: scan shift simulation, four-state check, floorplan check (0 of 120 port
  registers beyond 50 um), utilization (45.97%), lane skew at ss and ff, the Liberty check (0.4 ps at
  most at ss, 0.3 ps at ff) and the clock tree script at ff passed. The clock tree script at ss failed with
  3.987 / 0.802 ns, as in ``clean-3``, and the distribution layer check failed with the 8 of 94 nets
  recorded in runs/clock_trunk.rst, so ``make signoff`` exited with status 2.

The build's hashes of the earlier runs were not kept on the new machine, so the files were not
compared byte for byte; the comparison is by the rebuilt check and the printed figures. No release
run was made: release 1.3 stays the hand-off.

Fifth clean checkout (clean-5)
------------------------------

``make signoff`` was run from a clean clone with an empty build folder (a new folder under
/var/cache, linked as build/), with the lock folder beside the clone so that the lock check applies,
and with no variables set, so the ECO ran in its default variant ``eco2``. Trials of the ECO shared
the machine until 01:11.

- 23:46 to 00:41, at 8e107ad: synthesis and the flow to GDS (``route-9``, 55 min). Its final
  database, its netlist and the synthesis netlist equal ``route-8``'s byte for byte (sha256).
- 00:41 to 01:11: the closure ECO (``eco-32``, 30 min). Its final database, netlist and summary
  equal ``eco-21``'s.
- 01:11: the run was stopped at the start of release 1.4's ECO, since the ECO's scripts had changed
  (d50399b: the met2 session and the hold margin, runs/eco_release_1_4.rst). The checkout was
  brought to d50399b and ``make eco2`` ran the ECO (``eco-33``) from 01:12 to 01:40; every earlier
  stage was up to date by its input digest.
- ``make views`` on ``eco-33`` (2.5 min) gave the Liberty models, which were committed (affd991).
- 01:50 to 02:21, at affd991: ``make signoff`` again in the same checkout. The flow, both ECOs and
  the views were up to date by their digests, so it rebuilt the views, ran the sign-off on the ECO's
  configuration (``signoff-10``, 25 min with drc the longest at 1,420 s) and the project's scripts.

::

    SIGNOFF PASS columbine_dcr: 32 passed; not applicable: levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 255 s
    frozen failed on a moved cell as it must
    SCAN PASS
    XCHECK PASS
    check: 0 failed
    clock layers: PASS
    sram pins: PASS
    lane skew: PASS, every lane within +-1.0 ns and within 0.3 ns of the others          (ss and ff)
    clock tree: FAIL core_clk insertion 3.700 ns, more than 3.5 ns                      (ss)
    clock tree: PASS, core_clk within 3.5 ns with 0.6 ns of skew, fe_clk within 3.0 ns   (ff)
    liberty check: PASS, 61 figures within 5 ps                                          (ss and ff)
    utilization: PASS 45.97% is within 1.0 points of 46.0%

``make signoff`` exited with status 2, for the clock tree script at ss alone, which stays in
signoff/pending. The stop and the two restarts in one checkout are how this run differs from a
single uninterrupted ``make signoff``; every stage's result was built in this checkout from its
committed inputs.

Sixth clean checkout (clean-6)
------------------------------

Release 1.4 was built again on a new machine, to give the power run that the release 1.5 power work
starts from. ``make signoff`` ran in a fresh clone at 10da743 (release 1.4's recording commit) with
an empty build folder and the lock folder beside it, while the release 1.5 RTL and tree work shared
the machine (a load of 9 to 28 on 15 cores).

- 04:07 to 05:24: synthesis and the flow to GDS (``route-10``, 77 min).
- 05:24 to 05:59: the closure ECO (``eco-34``).
- 05:59 to 06:36: release 1.4's ECO (``eco-35``). Its summary gives 36 branches, 3 clkbuf_8 at the
  roots of rerouted branches and 90 inverter pairs, with the worst SRAM pin before the pairs at
  0.0673 ns, the figure that the release 1.4 record gives for ``u_msgq`` ``addr0[7]``.
- 06:36: the run was stopped once the ECO was done, and only the sign-off's power and IR checks ran
  on ``eco-35`` (``power-1``, ``signoff run signoff/columbine_dcr_eco.toml --only power,ir -D
  variant=eco2``, 4 min): 119.57 mW and 1.461 mV (0.081%), the figures of ``signoff-10``.

The views, the rest of the sign-off and the project's scripts were not run in this checkout, and no
file was compared byte for byte with ``clean-5``, whose build did not survive the move to the new
machine. The ECO summaries were read against the release 1.4 record, and the power and IR figures
are the comparison.

Seventh clean checkout (clean-7)
--------------------------------

``make signoff`` ran in a fresh clone of c0910e1 with an empty build folder, which builds release 1.5
(the gated RTL through both ECOs) and signs off signoff/columbine_dcr_power.toml. From 22:35 to 01:07
(152 min), with short timing probes beside it and, from 00:14, the second ECO of ``signoff-13``:

- 22:35 to 23:23: synthesis and the flow to GDS (``route-15``, 48 min).
- 23:23 to 00:06: the closure ECO (``eco-38``). Its final report reads func setup 0.000 ns at a
  lockup latch with the registers at +0.179 ns at ss and shift hold +0.017 ns at ff, the figures of
  ``eco-36``.
- 00:06 to 00:37: release 1.4's ECO (``eco-39``).
- 00:37 to 01:07: the views, the sign-off run ``signoff-12`` and the project's scripts.

::

    SIGNOFF FAIL columbine_dcr (not signed off): 27 passed; failed: structure, slack, rebuilt, record;
    not applicable: frozen, levels, faults
    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": hold9834.A
    fail setup/func/ss_100C_1v60: -0.57004 ns (at least 0), scan_in[2] to u_power/pair_pipe[5]$_DFF_PN0_/SCD; 4 of 22525 endpoints miss, by 1.724 ns in all
    clock layers: FAIL 1 of 113 distribution nets over their pin access on li1/met1/met2: core_clk_branch_0_13_clk 194 um
    clock tree: FAIL core_clk insertion 4.031 ns, more than 3.5 ns                      (ss)
    clock tree: FAIL core_clk skew 1.031 ns, more than 0.6 ns                           (ss)

rebuilt failed on the two Liberty models and record on power, setup slack and excepted endpoints,
since views/ and runs/signoff.csv held release 1.4's. The figures equal those of ``signoff-11``,
which ran in the working checkout at 19ab10d. The cause of the first two failures and the change
that removed them (bbadcd1, ``eco-40``) are in Workload power (release 1.5), section The clean checkout and the scan input paths.
The second ECO and what follows it ran again at bbadcd1 (``signoff-13``) and 52c5f9f
(``signoff-14``) in another clone, on copies of this checkout's flow and closure ECO, which make took
as built since their input digests were unchanged.

Eighth clean checkout (clean-8)
-------------------------------

``make signoff`` ran in a fresh clone of 52c5f9f with an empty build folder, from 01:28, beside
``signoff-14`` until 02:04 and CI for 8 minutes:

- 01:28 to 02:18: synthesis and the flow to GDS (``route-16``). Its netlist and final database equal
  ``route-15``'s byte for byte; the GDS differs in its bytes and was not compared further.
- 02:18 to 03:14: the closure ECO (``eco-41``), whose final netlist and database equal ``eco-38``'s.
- 03:14 to 03:40: release 1.4's ECO with the scan input session (``eco-42``). Its final netlist,
  final database and summary equal ``eco-40``'s byte for byte.

The views, the sign-off run and the project's scripts of this checkout were still running when the
session's time ran out, and they were stopped. Its layout is ``eco-40``'s, which ``signoff-14``
signed off (SIGNOFF PASS, 31 passed).
