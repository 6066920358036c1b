Release 1.5 clock tree
======================

Release 1.5 adds 104 clock gates to the RTL: one in front of each SRAM clock pin and one for each
wrapper's read-data register, one for the dump registers of each of the 64 correlators, a word gate
and a dump gate in each tracking channel, and gates of 16 to 679 registers in the other units. The
trunk of release 1.4 (flow/clock_trunk.tcl) gave every gate on the core_clk mux a branch of its own
through the channel between u_pmap1 and u_msgq. The stage-cost estimate (flow/estimate/gates/,
``make clock-estimate``) puts 30 more such branches at 1.15 ns on every sink, and a gate hung in a
tree as an ordinary leaf sink 0.89 ns after its neighbours, while a gate that stands in for the tree
stages above its registers comes out 0.15 to 0.37 ns early.

The rule
--------

A gate keeps a branch from the mux when it serves at least 300 sinks, counted through the gates
below it, and has the most levels of gates below it among such gates on the mux: the bank's four
group gates and the four tracking burst gates, each with gates below. The three new gates of 300
sinks or more have none (frame sync 349, loop filter 444, add-compare-select 679), and like a gate on
the mux with 97 to 299 sinks they take a branch from their quarter's feed, as a tap does (traceback
126, message queue 105, power datapath 248). Release 1.4's gates all have one level, so each of its
gates of 300 sinks or more keeps its branch on the mux.
Every other gate, every gate below another gate and every SRAM clock pin or the gate in front of it
leaves its net before the tree builder runs (flow/cts_prepare.tcl), since the tree builder treats a
gate's clock pin as a macro's and moves the registers beside it behind a buffer of their own; with
the tracking gates left on tap nets it split three taps so (CTS-0011, ``core_clk_tap_3_2_clk_regs``).
Such a gate whose registers fill at most four leaves of 24 drives its own clkbuf_16 leaves, the taps
are cut among its registers as well as the free ones, and once the trees are built it joins the net whose
height matches its own stages (flow/cts.tcl), after which each late gate gets clkbuf_8 stages while
its registers end more than half a stage before the latest register of its tree at ss. A gate in
front of an SRAM clock pin stands 8 um from the pin.

With the RTL of release 1.4 the rule changes nothing (run ``tree14-rule``): on the same placement the
tree's DEF and netlist from release 1.4's scripts and from these are equal byte for byte, the flow's
lines match to the last digit, and the tree stage reads 3.802 / 0.518 ns at ss, as release 1.3's
``cts-5`` did.

Trials
------

Each trial ran the tree stage on the placement of the release 1.5 RTL, where 981 core_clk registers
are left on the mux. The flow's figure is its placement estimate after the branch balance, the
tree-stage figure ``make clock-tree-stage`` on global routing with the kit's cut resistances.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow's estimate at ss
     - Tree stage at ss
   * - ``tree15-1``
     - late gates joined at the height of their stages, then each moved to the net nearby whose
       arrival plus the gate's own delay came nearest its tree's latest register
     - 2.737 to 4.307 ns
     - 4.793 ns, skew 2.086 ns
   * - ``tree15-2``
     - late gates left where their stages put them and balanced with clkbuf_8 stages
     - 3.201 to 4.001 ns
     - 4.430 ns, skew 1.139 ns
   * - ``tree15-3``
     - leaves of 32 and gates moved down a level when two stages early
     - 3.180 to 4.001 ns
     - 4.809 ns, skew 1.544 ns
   * - ``tree15-4``
     - gates of 48 to 96 sinks also on feed branches (eight more branches)
     - 3.193 to 3.924 ns
     - 4.431 ns, skew 1.138 ns, one tap without sinks
   * - ``tree15-5``
     - ``tree15-2`` again from the committed scripts
     - 3.201 to 4.001 ns
     - 4.430 ns, skew 1.139 ns
   * - ``tree15-6``
     - a late gate on a tap's net may also move up to the tap's branch (14 gates did, the four word
       gates among them)
     - 3.201 to 4.094 ns
     - 4.970 ns, skew 1.672 ns, axi_clk +0.172 ns
   * - ``tree15-7``
     - a late gate with three or four leaves drives them through a clkbuf_16 (8 gates), and the branch
       and axi_clk balances add each branch's offset from one global route in the flow
     - 3.028 to 4.149 ns
     - 4.294 ns, skew 1.203 ns, axi_clk +0.035 ns
   * - ``tree15-8``
     - the clkbuf_16 behind gates of three or four leaves alone
     - 3.201 to 3.956 ns
     - 4.137 ns, skew 0.843 ns, axi_clk +0.139 ns
   * - ``tree15-9``
     - meant as ``tree15-12``, but the flow read the scripts of ``tree15-8`` while they stood in the
       worktree for its commit
     - 3.201 to 3.956 ns
     - not run, since the flow's lines equal those of ``tree15-8``
   * - ``tree15-10``
     - ``tree15-8`` with parts of fewer than 32 free sinks given to the nearest tap of their quarter
     - stopped at 15 taps, the latest branch 4.170 ns before the balance
     - not run
   * - ``tree15-11``
     - ``tree15-8`` with axi_clk's gap taken on one global route in the flow
     - 3.226 to 4.006 ns
     - 4.224 ns, skew 0.933 ns, axi_clk +0.200 ns
   * - ``tree15-12``
     - ``tree15-8`` with each round of the late-gate balance timing every gate before it changes any
       (20 stages instead of 49)
     - 3.229 to 3.932 ns
     - 4.380 ns, skew 1.052 ns, axi_clk +0.081 ns
   * - ``tree15-13``
     - ``tree15-12`` with the parts of fewer than 8 free sinks given to the nearest tap of their quarter
       (22 taps)
     - 3.228 to 3.921 ns
     - 4.159 ns, skew 0.818 ns, axi_clk +0.081 ns
   * - ``tree15-14``
     - ``tree15-13`` with the tree builder's root buffer taken out below every gate whose root buffer
       drove at most two buffers (the four tracking burst gates and the power datapath gate)
     - 3.419 to 4.152 ns
     - 4.522 ns, skew 0.964 ns, axi_clk +0.166 ns, not kept
   * - ``tree15-15``
     - ``tree15-13`` with the frame sync, loop filter and add-compare-select gates on feed branches
       (12 loads on the mux instead of 15)
     - 3.174 to 3.880 ns
     - 4.094 ns, skew 0.826 ns, axi_clk +0.170 ns
   * - ``tree15-16``
     - ``tree15-15`` with the correlator dump gates on the child nets of their group's root, two a net
     - 3.097 to 4.013 ns
     - 4.268 ns, skew 1.064 ns, axi_clk +0.113 ns, not kept
   * - ``tree15-lean``
     - the RTL without the gates of 97 sinks and more, the tracking channels' gates and the
       register bank's gate (viterbi_acs, viterbi_traceback, loop_filter, frame_sync, msg_queue,
       power_unit, reg_bank and trk_channel as at 10da743), synthesized and placed again, with the
       scripts of ``tree15-5``
     - 3.327 to 4.375 ns
     - 4.327 ns, skew 0.906 ns

The latest sink at the tree stage is ``u_trk2/carrier_word[18]``, behind the tracking channel's word
gate, and the earliest a correlator register of group 0. The word gate's path on global routing::

    core_clk_branch_3_4/X (clkbuf_16)      0.480   2.2 mm branch, slew 0.729 ns
    core_clk_tap_3_4_delay_0/X (clkbuf_8)  0.972   balance stage at the far end
    core_clk_tap_3_4/X (clkbuf_16)         0.264
    u_trk2/u_word_gate/u_icg (sdlclkp_4)   0.715   4 leaves, 0.141 pF
    u_trk2_u_word_gate_u_icg_leaf_1        0.541   16 registers, 0.094 pF

and the group gate's, with 16 dump gates on its tree's root net::

    clkbuf_0_u_corr_bank/group[0].group_clk   0.551   24 loads, 0.349 pF (8 loads, 0.206 pF, 0.421 ns before)

Every gating check is met at ss on placement estimates, the worst by 4.42 ns. The 98 gates that
join a tree stand a median of 64 um from the middle of their registers (the read-data gates, whose
registers line 32 macro pins, up to 418 um), and no gate under 300 sinks got a branch from the mux.

Cause
-----

The latest registers of release 1.4, the tracking channels' words at the east end, are now behind a
gate, and the gate, the kit's strongest at X4, takes 0.7 ns to drive its leaves over the words'
spread where a clkbuf_16 level takes 0.35 ns. The branch balance times the trunk on placement
estimates, which put the latest path 0.43 ns earlier than global routing does (4.001 against 4.430
ns), so its stages on the east branches are found late at the tree stage. The group roots carry the dump gates (+0.13 ns), and
the mux carries three more branches (15 loads, +0.05 ns on every sink). Global routing also lowered
16 of 42 distribution nets to met1 or met2, where release 1.4's tree had none before its ECO.

Later trials
------------

Raising the word gates above their tap (``tree15-6``) put them at the far end of the 2.2 mm branch,
where its slew is 0.94 ns. With two delay stages of their own in front, the gates then drove their
leaves with a 1.11 ns slew on global routing, and ``u_trk2/carrier_word[16]`` ended at 4.970 ns. A
clkbuf_16 beside each late gate with three or four leaves (``tree15-8``, 8 gates, the word gates
among them) leaves the gate one input to drive, and the word registers are no longer the latest. The
latest sink is then ``u_msgq/rdata[3]`` at 4.137 ns, behind the message queue's read gate, and the
skew falls from 1.139 to 0.843 ns.

One global route in the flow ahead of the branch balance (``tree15-7``) gave the branches offsets of
-0.160 to +0.429 ns over their placement estimates. They did not hold at the tree stage, because
global routing assigns the channel's layers differently from one tree to the next (distribution nets
below met3: 16 in ``tree15-5``, none in ``tree15-7``, 15 in ``tree15-8``, 17 in ``tree15-12``, none in
``tree15-13``). Branch 3_4, which the flow's route had put 0.43 ns late, came out with the earliest
registers of the tree at 3.092 ns. axi_clk's offset held in that run (+0.035 ns at the tree stage)
but not in ``tree15-11``, where the flow's route put axi_clk's gap 0.045 ns under its placement
estimate and the tree stage found axi_clk's mean 0.200 ns after core_clk's. Neither offset was kept.

Group 0's tree set the skew up to ``tree15-8``. Its own registers ended at 3.29 to 3.65 ns on global
routing, while 13 of its 16 dump gates carried two clkbuf_8 from the late-gate balance and ended at
about 4.05 ns, so the branch's latest register was a dump register and the branch balance never
lifted the group's own registers. A fresh openroad session on the flow's database just ahead of that
balance times the dump gates' registers 0.05 to 0.13 ns before the group's latest register (3.630
ns). A print of the flow's rounds (run ``tree15-dbg``, stopped after the balance) showed the cause:
each round timed a gate after the change that the gate before it got, and a changed net has no
parasitics until the next estimate. After lane 11's delay stage went onto the group's root net, the
13 dump gates timed next came out 0.4 ns early (3.13 to 3.20 ns, against 3.50 to 3.58 ns before).
With every gate of a round timed before any changes (``tree15-12``), the balance adds 20 stages
instead of 49, group 0 is no longer the earliest, and the flow's estimate narrows to 3.229 to 3.932
ns. At the tree stage the latest sink was then ``u_mem_window/wake_irq`` at 4.380 ns, the only
register of tap 3_5, whose 2 mm branch global routing put on met1 and met2 for 1,987 um.

The registers of the late gates count where the taps are cut but do not get a tap, which left parts
of 1 and 6 free sinks, each with a branch of its own. Giving the parts of fewer than 32 free sinks to
the nearest tap of their quarter (``tree15-10``) left 15 taps instead of 24, whose trees spread so far
that tap 0_3 ended at 4.170 ns before the balance, and that run was stopped. Below 8 free sinks
(``tree15-13``) only the two smallest go, 22 taps remain, 36 branches cross the channel instead of 38,
and no distribution net went below met3. The tree stage then reads 4.159 / 0.818 ns at ss, with the
latest sink ``u_trk1/carrier_word[9]``, the earliest ``u_acq/search_start`` (3.341 ns), and axi_clk's
mean 0.081 ns after core_clk's. ``tree15-9`` was meant as ``tree15-12``, but the flow read the
scripts of ``tree15-8``, which stood in the worktree for their commit at the time.

The trial ``tree15-lean`` asked whether the gates that take branches or feed branches, and the
tracking gates at the east end, are what makes the tree late. Without them the tree stage still
read 4.327 / 0.906 ns: the latest sink became ``u_region/u_sram/clk0`` behind its SRAM gate, and the
latest branches before the balance were the bank's group gates (3.950 and 3.881 ns, against
3.569 ns for release 1.4's latest branch after its balance), whose roots carry the correlators'
dump gates. axi_clk's mean was 0.108 ns after core_clk's. The gates that were taken out are
therefore not the cause, and the trial's RTL was not kept.

Below each tracking burst gate the tree builder starts the tree with a clkbuf_16 beside the gate,
which drives the two buffers of the first level. With that buffer taken out (``tree15-14``) the gate
drives them itself, about 160 um each way, and the dump gate 197 um off on the same net. On placement
estimates the gate's output slew rose from 0.28 to 0.52 ns and its output came 0.17 ns later, so the
first level came at most 0.08 ns earlier, while the dump gate, which now sees the slow edge, and the tree
below it came 0.26 ns later. The burst branches then ended at 3.890 to 4.037 ns before the balance,
against 3.806 ns, and the balance lifted the whole tree::

    u_trk3/u_word_gate/u_icg (sdlclkp_4)   3.728   on tap 2_3, behind two balance stages
    u_trk3_u_word_gate_u_icg_driver        4.099
    u_trk3_u_word_gate_u_icg_leaf_2        4.513   latest sink u_trk3/code_word[8] at 4.522 ns

The earliest sink stayed ``u_acq/search_start`` (3.558 ns). The sdlclkp_4 cannot drive the first
level of a burst tree as fast as the root buffer does, so the change was taken back and not run on
release 1.4's placement.

The frame sync, loop filter and add-compare-select gates have no gate below them, and their trees are
no deeper than a tap's. Giving them branches from their quarter's feed (``tree15-15``) takes three
loads off the mux, whose output comes 0.054 ns earlier on global routing (0.794 against 0.848 ns).
Before the balance the latest burst branch ended at 3.738 ns and the loop filter's, the latest, at
3.772 ns, and the balance added 88 clkbuf_8. At the tree stage the latest sink was again
``u_msgq/rdata[3]``, behind the message queue's read gate on tap 0_4::

    core_clk_tap_0_4_delay_0 to _3 (clkbuf_8)  1.867 to 2.507   four balance stages
    core_clk_tap_0_4 (clkbuf_16)               2.798
    u_msgq/u_read_gate/u_icg (sdlclkp_4)       3.545   2 leaves, output slew 0.568 ns
    u_msgq_u_read_gate_u_icg_leaf_0            4.089   latest sink at 4.094 ns

and the earliest ``u_acq/search_start`` at 3.268 ns, behind tap 1_1's three balance stages. The flow
put axi_clk's mean 0.013 ns before core_clk's, and global routing 0.170 ns after. The change was kept
for the 0.065 ns of insertion, and because no new gate then hangs on the mux.

Joining the correlator dump gates one level lower (``tree15-16``), two on each child net of their
group's root, cut the root's load from 24 pins to 8 and its output slew at the tree stage from 0.56 to
0.31 ns. The dump registers then end one stage after the group's own registers, and the late-gate
balance may not move a gate back onto a root net, so the group branches were set by their dump
registers (group 3 at 3.885 ns before the balance) and their own registers ended early::

    core_clk_branch_1_8 (clkbuf_16)                 1.350
    u_corr_bank_group_0_u_gate_u_icg_delay_0        1.701   one balance stage
    u_corr_bank/group[0].u_gate/u_icg (sdlclkp_4)   2.029
    clkbuf_0_u_corr_bank/group[0].group_clk         2.478   8 loads
    clkbuf_leaf_18_u_corr_bank/group[0].group_clk   3.204   earliest sink, high_q[8] of lane 12

The latest sink was ``u_msgq/rdata[3]`` at 4.268 ns, with five balance stages on tap 0_4. One level
lower a dump gate is a stage more than the group's own path, about 0.5 ns at ss, so the dump gates
stay on the root net.

Deepest paths
-------------

The tree stage was read once more, sink by sink, with each sink's path of clock cells (a local
reading on the same global route and cut resistances as ``make clock-tree-stage``). Taking each
branch's balance stages out of its sinks' latencies gives the depth that each path has of itself,
which is what sets the balance target. On ``tree15-15`` the deepest were the loop filter's gate
(3.926 ns, a three-level tree on a feed branch), the tracking word gate of ``u_trk2`` (3.881 ns, a
gate below tap 3_4), and ``u_trk2``'s burst tree (3.821 ns) and dump gate (3.813 ns), the burst gate
slowed by the dump gate on its output (0.845 ns against 0.587 ns in release 1.4). On release 1.4's
RTL through the same scripts (``tree14-rule-2``) the deepest was ``u_trk3``'s burst tree at 3.572 ns.
The histogram told the same: release 1.4's sinks peak at 3.5 ns and the gated RTL's at 3.8 to 3.9 ns,
with means of 3.498 and 3.793 ns. The kit's strongest gate, an sdlclkp_4, takes 0.4 to 0.8 ns at ss
where the clkbuf_16 that it stands for takes 0.3 to 0.6 ns, so a gate on a path that is already among
the deepest moves every sink later.

``tree15-15b`` is the committed scripts on the final RTL (12d207d) placed afresh: 4.124 / 0.854 ns,
axi_clk +0.171 ns, the figures of ``tree15-15``.

Gates taken back
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow's estimate at ss
     - Tree stage at ss
   * - ``tree15-17``
     - the tracking word gates, the burst-clock dump gates and the loop filter's gate taken back
       (5f81ae2), synthesized and placed again; the trunk names release 1.4's gates (the bank's group
       gates and the burst gates) as the ones that keep mux branches
     - branches before the balance up to 3.717 ns (add-compare-select), 3.614 to 3.819 ns after
     - 4.178 ns, skew 0.839 ns, axi_clk +0.278 ns, no distribution net below met3
   * - ``tree15-18``
     - the add-compare-select gate taken back, and one dump gate a correlator group beside the group
       gate on the group's branch in place of one a correlator on the group tree's root net (e8298fc)
     - branches before the balance up to 3.479 ns (``u_trk2``'s burst gate; 3.469 ns on release 1.4's
       RTL), 3.378 to 3.581 ns after
     - 4.092 ns, skew 1.075 ns, mean 3.527 ns, axi_clk +0.223 ns, 16 of 44 distribution nets below met3
   * - ``tree15-19``
     - ``tree15-18`` with the branch balance's stages ahead of each branch buffer beside the mux
       instead of at the tap
     - 3.394 to 3.565 ns after the balance
     - 4.058 ns, skew 0.837 ns, axi_clk +0.145 ns, 33 of 44 distribution nets below met3; not kept
   * - ``tree14-rule-3``
     - release 1.4's placement through the scripts of ``tree15-17``, whose trunk names release 1.4's gates (the
       dump-gate rule of ``tree15-18`` has no gate to act on there)
     - 3.367 to 3.569 ns after the balance
     - DEF and netlist equal byte for byte to those of release 1.4's scripts (tag v1.4)
   * - ``tree14-rule-4``
     - release 1.4's placement through the scripts of ``tree15-19``
     - 3.368 to 3.552 ns after the balance
     - 3.957 ns, skew 0.662 ns, against 3.802 / 0.518 ns, so the change of ``tree15-19`` was taken back

In ``tree15-17`` the deepest paths were the add-compare-select gate's (3.782 ns, a three-level tree on
a feed branch) and group 3's dump registers (3.782 ns): the group tree's root buffer drove 24 loads in
0.59 ns and each dump gate took 0.75 ns, against 3.509 ns for group 3 in release 1.4. The latest sink
was ``u_trk3/carrier_word[9]`` on tap 3_2, behind two balance stages of which the first, at the far
end of the 2 mm branch, took 0.705 ns.

In ``tree15-18`` no gate path is deeper than release 1.4's: the deepest is ``u_trk2``'s burst tree
(3.699 ns on this placement), and the sinks peak at 3.5 to 3.6 ns as release 1.4's do. The miss is the
balance: branch 2_6 (193 sinks) ends at 4.04 to 4.09 ns behind one balance stage at the tap that took
0.863 ns on the global route, with the branch's wire edge at its input, and branch 2_0 at 3.016 ns.
Release 1.4's latest sink at the tree stage was on the same tap, 0.23 ns over its target. Global
routing put 16 distribution nets below met3 in this tree and none in ``tree15-17``. Moving the stages
to the mux end (``tree15-19``) cut the skew but lowered 33 nets, and on release 1.4's RTL it was
worse than the committed scripts, so it was not kept.

The flow of ``tree15-18`` was started to global routing. On the trial ``tree15-15b``'s layout the
repair after global routing had stopped on RSZ-3006 (a buffer in front of loads that held a
dont_touch SRAM address driver); with the input nets of dont_touch cells held for the repairs
(ecb4cb8) both repairs passed, and the antenna repair then found 814 violations, inserted 2,605
diodes and stopped on congestion (GRT-0232) in its own route. That cause was not read further.

The register bank's gate
------------------------

Read sink by sink at the tree stage of ``tree15-18``, axi_clk's 476 register bank sinks ended at a mean
of 3.885 ns and the bus's 113 free registers at 3.188 ns. The tree builder had put the gate among the
sinks of a tree of its own beside the registers' tree, two clkbuf_16 stages below the root buffer
(2.051 ns at the gate's clock pin, against 1.236 ns at the root buffer), with three levels of its own
below it. flow/cts.tcl now moves such a gate up a net while its registers end more than half a stage
after the clock's free registers at ss, short of the root buffer's net, and a buffer left without a
load goes. Its axi_clk balance took two root buffers in ``tree15-20`` with the first measuring the step,
and the second put axi_clk's mean 0.104 ns after core_clk's on placement estimates; the balance now
inserts one buffer at a time and takes back one that leaves the means further apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow's lines
     - Tree stage at ss
   * - ``tree15-20``
     - ``tree15-18`` with the gate moves
     - 2 moves; free registers' latest 3.603 ns; 2 root buffers, axi_clk 0.104 ns late
     - core_clk 3.775 ns, skew 0.717 ns; axi_clk 3.560 to 3.932 ns, mean 3.689 ns, +0.157 ns
   * - ``tree15-21``
     - ``tree15-20`` with the one-at-a-time balance (19ab10d)
     - 2 moves; 1 root buffer, axi_clk 0.085 ns early
     - core_clk 3.969 ns, skew 0.918 ns; axi_clk 3.319 to 3.683 ns, mean 3.460 ns, -0.078 ns

core_clk's tree is the same in both trials and in ``tree15-18``: the flow's branch balance reads the
same 44 branches, 68 stages and 3.378 to 3.581 ns in all three. Its figure at the tree stage moved
from 4.092 to 3.775 and 3.969 ns with nothing changed but axi_clk's few buffers, which says how much
the one global route decides: the latest sink is on the long branches whose layers it picks. The
flow of ``tree15-21`` was routed (``route-14``, 0 router and 0 antenna violations). Release 1.4's
placement through these scripts (``tree14-rule-5``) gives a DEF and netlist equal byte for byte to
those of release 1.4's scripts: release 1.4 has no gate on axi_clk, and its axi_clk mean was already
0.010 ns after core_clk's, where the balance adds nothing.

Not done
--------

The flow of ``tree15-21`` was built through both ECOs (``route-14``, ``eco-36``, ``eco-37``). After the
second ECO's reroute of the lowered distribution nets its own timing read core_clk's sinks at 2.856 to
3.838 ns at ss, 0.982 ns apart, with the latest branches taps 0_10 (3.838 ns), 0_7 and 1_1 (3.739 ns),
and the balance at the roots added nothing, since it only delays early branches below the latest.
The clock tree script on the hand-off SPEF reads 4.031 ns with 1.031 ns of skew at ss (``signoff-11``)
against release 1.4's 3.700 / 0.515 ns, and one distribution net of 113 stays on met2
(``core_clk_branch_0_13_clk``, 194 um). axi_clk's mean is 0.057 ns before core_clk's at ss and
0.060 ns at ff, which the gate rule above closed. Why taps 0_10, 0_7 and 1_1 end late on the routed
layout, when the flow's balance put every branch within 3.378 to 3.581 ns on placement estimates, was
not read; a balance timed on the routed distribution, or the distribution routed ahead of the
signals, remains the next step.
