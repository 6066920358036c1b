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
- Liberty check: PASS at both corners, 61 figures each, 0.3 ps at most;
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
