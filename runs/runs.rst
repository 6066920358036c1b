Runs
====

Each row is one run of the flow on the full design. Slack is func mode at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold), in ns, with ideal clocks before the clock tree. Utilization is of the core less
the keep-out. A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, utilization
     - Record
   * - synth-96
     - synthesis (yosys, flat)
     - 
     - 
     - 
     - 
     - 
     - 47,604 cells
     - first_synthesis.rst
   * - place-noabc
     - detailed placement
     - +2.199
     - 0
     - +0.154
     - 17 (trial)
     - 
     - 65,306 cells, 51.7%
     - placement.rst
   * - place-abc
     - detailed placement
     - +2.208
     - 0
     - +0.154
     - 
     - 
     - 55,908 cells, 51.1%
     - placement.rst
   * - cts-1
     - clock tree and hold repair
     - no setup miss
     - 0
     - repaired
     - 53 (global route, failed)
     - 
     - 59,038 cells, 46.1% at the floorplan
     - clock_tree.rst
   * - route-1
     - detailed routing and antenna reroute
     - 
     - 
     - 
     - 0
     - 0 (router's count)
     - 
     - routing.rst
   * - place-2
     - detailed placement
     - +0.457
     - 0
     - +0.074
     - 
     - 
     - 56,896 cells, 46.5%
     - clock_trunk.rst
   * - cts-2
     - clock tree with the first trunk
     - no setup miss
     - 0
     - -0.10 after repair
     - 
     - 
     - 
     - clock_trunk.rst
   * - cts-3
     - clock tree, trunk balanced to a fixed target
     - no setup miss
     - 0
     - repaired
     - GRT-0183 in repair
     - 
     - 
     - clock_trunk.rst
   * - cts-4
     - clock tree, trunk with 27 taps and a mux2_8
     - no setup miss
     - 0
     - repaired
     - 
     - 
     - 59,932 cells before hold repair
     - clock_trunk.rst
   * - route-2
     - detailed routing, antennas, fill and GDS
     - -0.046 (func ss, 5 endpoints)
     - -0.180
     - +0.064 (shift: -0.121 at ss)
     - 0
     - 0 (router's count)
     - 47.5% of the core less the keep-out
     - routing.rst
   * - signoff-1
     - the complete sign-off run on route-2's GDS
     - as route-2
     - 
     - 
     - 
     - 0
     - 63,573 cells, 46.9%
     - signoff.rst
   * - place-3
     - detailed placement, packed tracking ring, SRAM pin buffers
     - 
     - 
     - 
     - 
     - 
     - 56,880 cells, 46.5%
     - placement.rst
   * - cts-5
     - clock tree, axi_clk mux held at its port
     - no setup miss
     - 0
     - repaired (513 buffers)
     - 
     - 
     - 58,744 cells
     - clock_trunk.rst
   * - route-3
     - detailed routing, antennas, fill and GDS
     - 
     - 
     - 
     - 0
     - 0 (router's count)
     - 63,653 cells, 47.5%
     - flow_scripts.rst
   * - signoff-2
     - the complete sign-off run on route-3's GDS
     - -0.185 (func ss, 5 endpoints)
     - -0.746
     - +0.083
     - 
     - 0
     - 63,653 cells, 46.9%
     - signoff.rst
   * - eco-6
     - scripted ECO on route-3, stopped in its last session
     - 
     - 
     - +0.050 (estimated)
     - 
     - 1,338 (router's count)
     - 
     - eco.rst
   * - release-1
     - signoff run --release on route-3, the committed configuration
     - -0.185 (func ss, 5 endpoints)
     - -0.746
     - +0.083
     - 
     - 0
     - 63,653 cells
     - signoff.rst
   * - rtlfix
     - ``signoff run --only rtl,equiv -D variant=base``: route-3's netlist against the new RTL and its synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - rtl_check.rst
   * - eco-7
     - scripted ECO on route-3 with the skew session, stopped in its last session (GRT-0703)
     - 
     - 
     - +0.050 (estimated)
     - 
     - 1,250 (router's count)
     - 
     - eco.rst
   * - eco-8
     - scripted ECO on route-3 without the skew session, stopped in its first detailed route
     - 
     - 
     - +0.054 (estimated)
     - 
     - 1,333 after two iterations
     - 
     - eco.rst
   * - eco-9
     - scripted ECO on route-3 through GDS, the whole block routed again in its last session
     - 0.000 (func ss, a lockup latch)
     - 0
     - +0.076 (ECO's own timing)
     - 
     - 0 (router's count)
     - 
     - eco.rst
   * - signoff-3
     - the complete sign-off run on eco-9, with --record
     - 0.000 (func ss, a lockup latch)
     - 0
     - +0.076
     - 
     - 0
     - 63,927 cells, 46.9%
     - signoff.rst
   * - release-2
     - signoff run --release on eco-9, the committed configuration
     - 0.000 (func ss, a lockup latch)
     - 0
     - +0.076
     - 
     - 0
     - 
     - signoff.rst
   * - route-4
     - the flow of clean-1 through GDS, from the synthesis of the current RTL
     - 
     - 
     - 
     - 0
     - 0 (router's count)
     - 55,501 synthesized
     - clean.rst
   * - eco-10
     - scripted ECO on route-4 (clean-1), changed nets routed incrementally
     - 0.000 (func ss, a lockup latch)
     - 0
     - +0.076 (ECO's own timing)
     - 
     - 0 (router's count)
     - 
     - clean.rst
   * - eco-11
     - eco-10 with a clkbuf_8 beside three SRAM clock pins, taken back
     - 0.000 (func ss, a lockup latch)
     - 0
     - +0.074 (ECO's own timing)
     - 
     - 0 (router's count)
     - 
     - clean.rst
   * - signoff-4
     - the complete sign-off run of clean-1 on eco-10, with --record
     - 0.000 (func ss, a lockup latch)
     - 0
     - +0.077
     - 
     - 0
     - 63,109 cells, 46.9%
     - clean.rst
   * - release-3
     - signoff run --release on eco-10, the committed configuration and views
     - 0.000 (func ss, a lockup latch)
     - 0
     - +0.077
     - 
     - 0
     - 
     - signoff.rst
   * - route-5
     - the flow of clean-2 through GDS, from an empty build folder at v1.2; the same netlist and SPEF as route-4
     - 
     - 
     - 
     - 0
     - 0 (router's count)
     - 55,501 synthesized
     - clean.rst
   * - eco-12
     - scripted ECO on route-5 (clean-2); the same netlist, SPEF and ECO figures as eco-10
     - 0.000 (func ss, a lockup latch)
     - 0
     - +0.076 (ECO's own timing)
     - 
     - 0 (router's count)
     - 
     - clean.rst
   * - signoff-5
     - the first sign-off run of clean-2 on eco-12, stopped after rebuilt failed on the order of timing groups
     - 
     - 
     - 
     - 
     - 
     - 
     - clean.rst
   * - signoff-6
     - the complete sign-off run of clean-2's make signoff at 7991857 on eco-12: SIGNOFF PASS
     - 0.000 (func ss, a lockup latch)
     - 0
     - +0.077
     - 
     - 0
     - 63,109 cells, 46.9%
     - clean.rst
   * - release-4
     - signoff run --release on eco-12, at 7991857 in clean-2's checkout: SIGNOFF PASS
     - 0.000 (func ss, a lockup latch)
     - 0
     - +0.077
     - 
     - 0
     - 
     - signoff.rst
   * - eco-13
     - ECO on route-4: clock port and tree-stage balance buffers out, branch repeaters, root balance; first session only, core_clk 4.582 / 1.260 ns at ss
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - eco-14
     - eco-13 with two-level leaf trees, stopped: its script changed while it ran
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - eco-15
     - eco-14 again, with axi_clk's tree built as two levels; first session only, core_clk 5.476 / 2.566 ns at ss
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - eco-16
     - eco-17 before its late-tap rule was fixed, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - eco-17
     - ECO on route-4 with ECO_SKEW=1: port and balance buffers out, tap 3_2 on the mux, root balance on extracted wires, then the repairs, stopped in its last routing session; core_clk 3.855 / 0.782 ns at ss once balanced, hold at ff +0.006 (func) and +0.053 ns (shift) after repair
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - eco-18
     - eco-17's first session with the distribution nets routed again on met3 and met4; core_clk 3.673 / 1.259 ns at ss, the same wires
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - route-6
     - the flow of clean-3 through GDS, from an empty build folder at 627e3dc; the same final database and netlist as route-4
     - 
     - 
     - 
     - 0
     - 0 (router's count)
     - 55,501 synthesized
     - clean.rst
   * - eco-19
     - scripted ECO on route-6 (clean-3) at 532377f, without the core_clk rework; the same netlist and SPEF as eco-12
     - 0.000 (func ss, a lockup latch); registers +0.162
     - 0
     - +0.076 (ECO's own timing)
     - 
     - 0 (router's count)
     - 
     - clean.rst
   * - signoff-7
     - the complete sign-off run of clean-3's make signoff at 532377f on eco-19: SIGNOFF PASS; clock tree script at ss 3.987 / 0.802 ns on the hand-off SPEF
     - 0.000 (func ss, a lockup latch); registers +0.162 (ECO report)
     - 0
     - +0.077
     - 
     - 0
     - 63,109 cells, 46.9%
     - clean.rst
   * - stage-1
     - release 1.3's tree database (route-4's 4_cts.odb) globally routed and timed at the tree stage
       with the kit's cut resistances (``make clock-tree-stage``): core_clk 3.802 / 0.518 ns at ss
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - t5a
     - tree stage on route-4's placement, one trunk with 26 taps and 13 clkbuf_16 repeaters; core_clk
       4.299 to 5.562 ns at ss on the flow's estimate
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - t5b
     - as t5a with 23 branches and no taps or repeaters; 3.935 to 5.370 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - t5c
     - as t5b with clusters of 32 and at most 4 level buffers a branch; 3.909 to 4.527 ns; tree stage
       4.674 / 0.630 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - t5d
     - as t5c with a gate's level buffers beside the gate; 3.235 to 3.831 ns; tree stage 3.946 /
       0.608 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - t5e
     - t5d from the committed scripts (``make cts-trial CLOCK_TREE=one_trunk``); 3.235 to 3.831 ns;
       tree stage 3.936 / 0.593 ns, floorplan check passed; not routed
     - 
     - 
     - 
     - 0
     - 
     - 
     - clock_trunk.rst
   * - t5f
     - t5e again after the one-trunk script took its shared procedures from flow/clock_trunk.tcl; tree
       database equal to t5e's byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - t13
     - release 1.3's tree stage (``make cts-trial CLOCK_TREE=trunk``) from the scripts that select the
       distribution; tree database equal to route-4's byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - route-7
     - the flow of clean-4 through GDS, from an empty build folder at caa9e37 (1 h 30 min); the same tree-stage figures as route-4
     - 
     - 
     - 
     - 
     - 
     - 
     - clean.rst
   * - eco-20
     - scripted ECO on route-7 (clean-4), without the core_clk rework; the same summary lines as eco-10, eco-12 and eco-19
     - 0.000 (func ss, a lockup latch); registers +0.162
     - 0
     - +0.076 (ECO's own timing)
     - 
     - 
     - 
     - clean.rst
   * - signoff-8
     - the complete sign-off run of clean-4's make signoff at caa9e37 on eco-20: SIGNOFF PASS, 30 passed, rebuilt among them; clock tree script at ss 3.987 / 0.802 ns, distribution layer check 8 of 94 nets
     - 
     - 
     - 
     - 
     - 0
     - 
     - clean.rst
   * - t5g
     - t5e with the branch buffers 12 um apart at the mouth; 3.258 to 3.836 ns; tree stage 3.985 /
       0.623 ns
     - 
     - 
     - 
     - 0
     - 
     - 
     - clock_trunk.rst
   * - t5h
     - t5g with no root stage; 3.297 to 3.814 ns; tree stage 4.421 / 0.998 ns
     - 
     - 
     - 
     - 106
     - 
     - 
     - clock_trunk.rst
   * - t5i
     - t5e again from the committed scripts with the trial settings; tree database equal to t5e's
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_trunk.rst
   * - route-8
     - the flow to GDS from an empty build folder in this session (48 min); the same tree-stage lines as route-7
     - 
     - 
     - 
     - 
     - 
     - 
     - eco_release_1_4.rst
   * - eco-21
     - the closure ECO on route-8 (26 min); the same summary lines as eco-20, release 1.3's layout
     - 0.000 (func ss, a lockup latch); registers +0.162
     - 0
     - +0.076 (ECO's own timing)
     - 
     - 
     - 
     - eco_release_1_4.rst
   * - eco-22
     - release 1.4 ECO on eco-21, guides of the 8 lowered distribution nets lifted in place; 3 stayed on met2; stopped on a script error
     - 
     - 
     - 
     - 
     - 
     - 
     - eco_release_1_4.rst
   * - eco-23
     - eco-22 with guides widened two gcells; 1 of 94 on met2; stopped after its first session for the SRAM read-port clock pins
     - 
     - 
     - 
     - 
     - 
     - 
     - eco_release_1_4.rst
   * - eco-24
     - four gcells; complete; 1 of 94 on met2 (antenna repair lowered it again); core_clk 3.798 / 0.627 ns at ss after a balance costed at 0.2 ns a stage
     - 0.000; registers +0.175
     - 0
     - +0.052 (ECO's own timing)
     - 
     - 0
     - 
     - eco_release_1_4.rst
   * - eco-25, eco-26
     - eco-24 with runs lifted again after antenna repair; stopped in dbWire::destroy on a net without a wire
     - 
     - 
     - 
     - 
     - 
     - 
     - eco_release_1_4.rst
   * - eco-27
     - release 1.4: layers, balance at 0.25 ns a stage, SRAM clock leaves, 90 inverter pairs; 1 of 97 distribution nets on met2; core_clk 3.711 / 0.528 ns at ss
     - 0.000; registers +0.214
     - 0
     - +0.069 (ECO's own timing)
     - 
     - 0
     - 
     - eco_release_1_4.rst
   * - eco-28
     - eco-27 with the fourth attempt's rework (ECO2_SKEW=1); core_clk 3.576 / 0.549 ns at ss, setup -0.467 ns at ss, axi_clk mean 0.111 ns early; not kept
     - -0.467 (func ss)
     - 
     - +0.060 (ECO's own timing)
     - 
     - 
     - 
     - eco_release_1_4.rst
   * - signoff-9
     - the sign-off run of make signoff on eco-27 with the ECO's configuration: SIGNOFF PASS, 32 passed, frozen among them; clock tree script at ss 3.711 / 0.528 ns, layer check 1 of 97 nets
     - 0.000 (a lockup latch)
     - 0
     - +0.068 (shift ff)
     - 
     - 0
     - 63,322 cells, 46.9%
     - eco_release_1_4.rst
   * - release-5
     - signoff run --release on eco-27 at 817a0dd with the ECO's configuration and the committed views: SIGNOFF PASS, 32 passed
     - 0.000 (a lockup latch)
     - 0
     - +0.068 (shift ff)
     - 
     - 0
     - 63,322 cells, 46.9%
     - eco_release_1_4.rst
   * - eco-29
     - release 1.4's ECO with temporary met2 obstructions along the one branch still on met2, made inside the layers session after its routes; the router, which reads obstructions only when it first reads the design, routed the branch as before (415 um on met2); stopped after the layers session
     - 
     - 
     - 
     - 
     - 0
     - 
     - eco_release_1_4.rst
   * - eco-30
     - the met2 session on its own (flow/eco2_met2.tcl) on eco-29's layers database, obstructions 0.45 um from every met2 shape: the branch took a free track left between a strap's via pads and a signal wire, 331 um on met2
     - 
     - 
     - 
     - 
     - 0
     - 
     - eco_release_1_4.rst
   * - eco-31
     - eco-30 with the obstructions 0.3 um from every met2 shape: 27 um on met2, 0 of 94 distribution nets over their pin access, 0 antennas; 2 other nets rerouted
     - 
     - 
     - 
     - 
     - 0
     - 
     - eco_release_1_4.rst
   * - route-9
     - clean-5: the flow to GDS from an empty build folder in a clean checkout of 8e107ad (55 min, trials sharing the machine); final database and netlist equal route-8's byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - clean.rst
   * - eco-32
     - clean-5: the closure ECO on route-9 (30 min); final database, netlist and summary equal eco-21's
     - 0.000 (func ss, a lockup latch); registers +0.162
     - 0
     - +0.076 (ECO's own timing)
     - 
     - 
     - 
     - clean.rst
   * - eco-33
     - clean-5: release 1.4's ECO at d50399b with the met2 session and a hold margin of 0.08 ns; 0 of 97 distribution nets over their pin access; core_clk 3.700 / 0.515 ns at ss; the layout of release 1.4
     - 0.000; registers +0.211
     - 0
     - +0.060 (shift ff, ECO's own timing)
     - 
     - 0
     - 
     - eco_release_1_4.rst
   * - signoff-10
     - clean-5: the sign-off run of make signoff at affd991 on eco-33 with the ECO's configuration: SIGNOFF PASS, 32 passed, lock and frozen among them; every project script passes but the clock tree at ss (3.700 / 0.515 ns)
     - 0.000 (a lockup latch)
     - 0
     - +0.062 (shift ff)
     - 
     - 0
     - 63,324 cells, 46.9%
     - eco_release_1_4.rst
   * - release-6
     - signoff run --release on eco-33 at 527499c in clean-5's checkout, with the ECO's configuration and the committed views: SIGNOFF PASS, 32 passed
     - 0.000 (a lockup latch)
     - 0
     - +0.062 (shift ff)
     - 
     - 0
     - 63,324 cells, 46.9%
     - eco_release_1_4.rst
   * - tree14-rule
     - tree stage of release 1.4's RTL on its placement with the release 1.5 tree scripts; the tree's
       DEF and netlist equal to those of release 1.4's scripts byte for byte, tree stage 3.802 /
       0.518 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-1
     - tree stage of the release 1.5 RTL, late gates moved by arrival; 2.737 to 4.307 ns; tree stage
       4.793 / 2.086 ns; not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-2
     - late gates balanced with clkbuf_8 stages; 3.201 to 4.001 ns; tree stage 4.430 / 1.139 ns;
       not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-3
     - leaves of 32, gates moved down when early; tree stage 4.809 / 1.544 ns; not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-4
     - gates of 48 to 96 sinks on feed branches; tree stage 4.431 / 1.138 ns, a tap without sinks;
       not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-5
     - tree15-2 from the committed scripts; tree stage 4.430 / 1.139 ns; not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-6
     - late gates may move up from a tap's net to its branch; tree stage 4.970 / 1.672 ns; not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-7
     - clkbuf_16 behind gates of three or four leaves, branch and axi_clk balances with offsets from
       one global route; tree stage 4.294 / 1.203 ns; not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-8
     - clkbuf_16 behind gates of three or four leaves; 3.201 to 3.956 ns; tree stage 4.137 / 0.843 ns,
       axi_clk +0.139 ns; not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-9
     - meant as tree15-12, ran the scripts of tree15-8; the flow's lines equal tree15-8's; tree stage not
       run
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-10
     - tree15-8 with parts of fewer than 32 free sinks given to the nearest tap; stopped before the
       branch balance
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-11
     - tree15-8 with axi_clk's gap on one global route; 3.226 to 4.006 ns; tree stage 4.224 / 0.933 ns,
       axi_clk +0.200 ns; not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-12
     - tree15-8 with the late-gate balance timing every gate before it changes any; 3.229 to 3.932 ns;
       tree stage 4.380 / 1.052 ns, axi_clk +0.081 ns; not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-13
     - tree15-12 with parts of fewer than 8 free sinks given to the nearest tap; 3.228 to 3.921 ns;
       tree stage 4.159 / 0.818 ns, axi_clk +0.081 ns; not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - route-10
     - clean-6: synthesis and the flow to GDS at 10da743, release 1.4's commit, on the new machine (77 min)
     - 
     - 
     - 
     - 
     - 
     - 
     - clean.rst
   * - eco-34
     - clean-6: the closure ECO on route-10
     - 
     - 
     - 
     - 
     - 
     - 
     - clean.rst
   * - eco-35
     - clean-6: release 1.4's ECO on eco-34; 36 branches, 3 root stages, 90 inverter pairs
     - 
     - 
     - 
     - 
     - 
     - 
     - clean.rst
   * - power-1
     - clean-6: the sign-off's power and IR checks alone on eco-35: 119.57 mW (clock network 31.02,
       sequential 34.63, combinational 7.88, macros 46.04), IR 1.461 mV
     - 
     - 
     - 
     - 
     - 
     - 
     - power_release_1_5.rst
   * - tree15-lean
     - tree stage of the gated RTL without the gates of 97 sinks and more, the tracking gates and the
       register bank's gate, placed again; 4.327 / 0.906 ns; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - route-11
     - the tree of tree15-5 routed by the flow alone, no ECOs, 8 threads, 70 min; RTL one commit
       short of the gate branches' last
     - 
     - 
     - 
     - 
     - 0
     - 
     - power_release_1_5.rst
   * - power-2
     - the sign-off's power, IR and routing checks alone on route-11: 73.02 mW (clock network 17.82,
       sequential 15.37, combinational 7.75, macros 32.08), routing 5 of 5
     - 
     - 
     - 
     - 
     - 0
     - 
     - power_release_1_5.rst
   * - tree15-14
     - tree15-13 without the tree builder's root buffer below the tracking burst gates and the power
       datapath gate; 3.419 to 4.152 ns; tree stage 4.522 / 0.964 ns, axi_clk +0.166 ns; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-15
     - tree15-13 with the frame sync, loop filter and add-compare-select gates on feed branches;
       3.174 to 3.880 ns; tree stage 4.094 / 0.826 ns, axi_clk +0.170 ns; not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-16
     - tree15-15 with the correlator dump gates on the child nets of their group's root; 3.097 to
       4.013 ns; tree stage 4.268 / 1.064 ns, axi_clk +0.113 ns; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree14-rule-2
     - tree14-rule again with the scripts of tree15-15 on release 1.4's placement of route-10; DEF and
       netlist equal to those of release 1.4's scripts byte for byte, tree stage 3.802 / 0.518 ns,
       axi_clk +0.013 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-15b
     - tree stage of the committed scripts on the final RTL (12d207d) placed afresh: 4.124 / 0.854 ns, axi_clk
       +0.171 ns; global route with the repair stopped on RSZ-3006, then, with the inputs of dont_touch
       cells held, on congestion after 2,605 antenna diodes (GRT-0232)
     - 
     - 
     - 
     - 
     - 
     - 55,446 synthesized
     - clock_tree_release_1_5.rst
   * - tree15-17
     - tree stage, tracking and loop filter gates taken back (5f81ae2): 4.178 / 0.839 ns, axi_clk +0.278 ns
     - 
     - 
     - 
     - 
     - 
     - 55,299 synthesized
     - clock_tree_release_1_5.rst
   * - tree15-18
     - tree stage, add-compare-select gate taken back and one dump gate a correlator group (e8298fc): 4.092 /
       1.075 ns, mean 3.527 ns, axi_clk +0.223 ns; its flow stopped in global routing on congestion
       after 2,537 antenna diodes (GRT-0232)
     - 
     - 
     - 
     - 
     - 
     - 55,052 synthesized
     - clock_tree_release_1_5.rst
   * - tree15-19
     - tree stage, tree15-18 with the balance stages at the branch buffers: 4.058 / 0.837 ns, axi_clk +0.145
       ns; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree14-rule-3
     - release 1.4's placement through the scripts of tree15-17; DEF and netlist equal to those of release
       1.4's scripts byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree14-rule-4
     - release 1.4's placement through the scripts of tree15-19: 3.957 / 0.662 ns at the tree stage
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - route-12
     - the flow of tree15-18 with the SRAM pin-edge blockages kept through the antenna repair: stopped
       again in the repair's reroute (GRT-0232), two global-routing cells one track over at u_region's
       dout0 pins, where four had been without the blockages; reached global route
     - 
     - 
     - 
     - 2
     - 
     - 
     - power_release_1_5.rst
   * - route-13
     - route-12 with the antenna repair's reroute leaving its overflow to the detailed router; 12
       threads, detailed routing 22 min; 3,972 diodes at global routing, 0 antenna violations after
       detailed routing; no ECOs; reached filler cells and GDS
     - 
     - 
     - 
     - 0
     - 0
     - 
     - power_release_1_5.rst
   * - power-3
     - the sign-off's power, IR and routing checks alone on route-13: 81.52 mW (clock network 20.93,
       sequential 20.89, combinational 7.63, macros 32.08), routing 5 of 5, IR 2 of 2
     - 
     - 
     - 
     - 
     - 0
     - 
     - power_release_1_5.rst
   * - tree15-20
     - tree stage, tree15-18 with the register bank's gate moved up two nets of axi_clk's tree and two
       root buffers from the balance: 3.775 / 0.717 ns, axi_clk +0.157 ns; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - tree15-21
     - tree stage, tree15-20 with the axi_clk balance taking back the buffer that overshot: 3.969 /
       0.918 ns, axi_clk -0.078 ns (19ab10d)
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - route-14
     - the flow of tree15-21 (19ab10d), 12 threads, detailed routing 21 min, 0 antenna violations; reached filler cells and GDS
     - 
     - 
     - 
     - 0
     - 0
     - 
     - clock_tree_release_1_5.rst
   * - tree14-rule-5
     - release 1.4's placement through the scripts of tree15-21 (19ab10d); DEF and netlist equal to
       those of release 1.4's scripts byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_tree_release_1_5.rst
   * - eco-36
     - the closure ECO on route-14: func setup 0.000 at a lockup latch (registers +0.179 at ss), func
       hold +0.031 at ff, shift hold +0.017 at ff, 64 SRAM address and mask pins over 0.06 ns at ss
     - 0.000
     - 0
     - +0.017 (shift ff)
     - 
     - 0
     - 
     - power_release_1_5.rst
   * - eco-37
     - release 1.4's ECO on eco-36: 1 of 113 distribution nets left on met2, core_clk 2.856 to 3.838 ns
       at ss by the ECO's timing, 90 inverter pairs; shift hold repair then func setup -0.540 at ss,
       setup repair stopped on GRT-0703
     - -0.573 (func ss)
     - 
     - +0.081 (shift ff)
     - 
     - 0
     - 
     - power_release_1_5.rst
   * - signoff-11
     - make signoff in the working checkout at 19ab10d on eco-37 with release 1.5's configuration:
       SIGNOFF FAIL, 27 passed, failed structure, slack, rebuilt, record; 81.85 mW; clock tree at ss
       4.031 / 1.031 ns, layers 1 of 113 nets
     - -0.570 (func ss)
     - 
     - +0.081 (shift ff)
     - 
     - 0
     - 55,045 synthesized, 47.3%
     - power_release_1_5.rst
   * - route-15
     - clean-7: synthesis and the flow to GDS at c0910e1 in a clean checkout with an empty build
       folder (48 min)
     - 
     - 
     - 
     - 0
     - 0
     - 55,045 synthesized
     - clean.rst
   * - eco-38
     - clean-7: the closure ECO on route-15 (43 min): func setup 0.000 at a lockup latch (registers
       +0.179 at ss), shift hold +0.017 at ff
     - 0.000
     - 0
     - +0.017 (shift ff)
     - 
     - 0
     - 
     - clean.rst
   * - eco-39
     - clean-7: release 1.4's ECO on eco-38 (31 min): the shift session's 4 delay cells on scan
       input paths, func setup -0.540 at ss, setup repair stopped on GRT-0703 and left hold9834
       with no connection
     - -0.573 (func ss)
     - 
     - +0.081 (shift ff)
     - 
     - 0
     - 
     - power_release_1_5.rst
   * - signoff-12
     - clean-7: the sign-off run of make signoff at c0910e1 on eco-39: SIGNOFF FAIL, 27 passed,
       failed structure, slack, rebuilt, record, the figures of signoff-11; clock tree at ss
       4.031 / 1.031 ns, layers 1 of 113 nets
     - -0.570 (func ss)
     - 
     - +0.081 (shift ff)
     - 
     - 0
     - 45.47% at the floorplan
     - clean.rst
   * - eco-40
     - release 1.4's ECO at bbadcd1 on eco-38, with the scan input session (flow/eco2_scan_in.tcl):
       9 delay cells resized, 12 kept from repair; func registers +0.176 at ss, shift hold +0.065 at
       ff; 1 of 113 distribution nets on met2
     - 0.000
     - 0
     - +0.065 (shift ff)
     - 
     - 0
     - 
     - power_release_1_5.rst
   * - signoff-13
     - make signoff SIGNOFF_FLAGS=--record at bbadcd1 on eco-40, flow and closure ECO copied from
       clean-7: SIGNOFF FAIL, 29 passed, failed rebuilt (release 1.4's Liberty models in views/);
       81.85 mW; the record written
     - 0.000
     - 0
     - +0.064
     - 
     - 0
     - 
     - power_release_1_5.rst
   * - signoff-14
     - make signoff at 52c5f9f on eco-40, with the views and record from eco-40: SIGNOFF PASS, 31
       passed, not applicable frozen, levels, faults; 81.85 mW; clock tree at ss 4.031 / 1.031 ns,
       layers 1 of 113 nets (both in signoff/pending)
     - 0.000
     - 0
     - +0.064
     - 
     - 0
     - 
     - power_release_1_5.rst
   * - route-16
     - clean-8: the flow at 52c5f9f from an empty build folder; netlist and final database equal
       route-15's byte for byte
     - 
     - 
     - 
     - 0
     - 0
     - 55,045 synthesized
     - clean.rst
   * - eco-41
     - clean-8: the closure ECO on route-16; final netlist and database equal eco-38's
     - 0.000
     - 0
     - +0.017 (shift ff)
     - 
     - 0
     - 
     - clean.rst
   * - eco-42
     - clean-8: release 1.4's ECO with the scan input session on eco-41; final netlist, database and
       summary equal eco-40's byte for byte; the sign-off run after it was stopped unfinished
     - 0.000
     - 0
     - +0.065 (shift ff)
     - 
     - 0
     - 
     - clean.rst
