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
below it: the bank's four group gates, the four tracking burst gates and three new gates (frame
sync 349, loop filter 444, add-compare-select 679). A gate on the mux with 97 to 299 sinks takes a
branch from its quarter's feed, as a tap does (traceback 126, message queue 105, power datapath 248).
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

Not done
--------

The tree misses release 1.4's figures (3.700 / 0.515 ns at hand-off, 3.802 / 0.518 ns at the tree
stage), so it was not routed, and neither ECO nor the sign-off run of release 1.5 ran. The record
holds no power figure of release 1.5.
