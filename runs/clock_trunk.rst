core_clk trunk
==============

The stock tree of run ``cts-1`` reached the core_clk registers 4.34 to 5.25 ns after the port at ss,
against 3.5 ns. The placement of run ``place-2`` (56,896 cells, setup +0.457 ns at ss and hold
+0.074 ns at ff with ideal clocks, 46.5% utilization) was taken through four trunk designs, each
timed with placement-estimated wires after the tree builder had run below the trunk, before the branch balance. The figures are
the registers' core_clk latencies at ss, midway between early and late.

The ss Liberty sets the budget. The port buffer and the clock mux take 0.7 ns, a lightly loaded
clkbuf_16 0.3 to 0.4 ns, and a clkbuf_16 that drives several long branches 0.8 to 1.1 ns, with an
output slew near 1 ns that slows the next stage as well:

::

     4    0.04    0.36    0.53    0.78 ^ u_core_clk_mux/u_mux/X (sky130_fd_sc_hd__mux2_2)
     8    0.72    1.08    1.05    1.78 ^ core_clk_trunk_0/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.02    0.14    0.73   15.16 ^ u_corr_bank/group[3].u_gate/u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)

Stage count and load per driver both count, so each later design has fewer stages and lighter
drivers.

.. list-table::
   :header-rows: 1

   * - Trunk
     - core_clk at ss
     - Cause of the miss
   * - stock tree (``cts-1``)
     - 4.34 to 5.25 ns
     - deep tree of small buffers from the middle of the south edge
   * - binary cuts, a clkbuf_16 at every cut and a repeater every 450 um
     - taps' outputs at 3.7 to 4.8 ns
     - up to eleven stages before the taps
   * - four-way cuts, one node per quarter and one tap per sixteenth
     - 3.91 to 5.30 ns
     - nodes driving four long branches, 0.8 and 1.1 ns each
   * - one branch buffer per tap beside the mux, 16 taps
     - 2.95 to 3.93 ns
     - correlator gate trees (1,135 registers each) three stages deep below the gate
   * - the same with 32 and with 64 taps
     - 2.77 to 3.98 and 2.75 to 4.12 ns
     - more branch buffers on each feed, gate trees unchanged

The last design with 16 taps went into the flow (flow/clock_trunk.tcl). Beside the clock mux, four
clkbuf_16 feeds each drive the branch buffers of one quarter of the sinks, and each branch buffer
drives one long wire, to a tap in the middle of a sixteenth or to a clock gate. The tree builder
buffers only below the taps and gates (``clock_tree_synthesis -clk_nets``). After the tree, each
branch whose latest register is early gets clkbuf_8 stages at its root (flow/cts.tcl).

Run ``cts-2`` also put the gates' branch buffers on the mux, which then drove twelve loads and took
0.95 ns, and balanced each round to the latest branch of that round. A branch pushed just past the
target became the next target, so every branch chased it:

::

    core_clk branch balance: 24 branches, 144 clkbuf_8 added, latest 5.001 to 5.178 ns at ss
    clock core_clk slow: 9852 sinks, insertion 4.734 to 5.238 ns, mean 5.084

Run ``cts-3`` hangs the gates' branches on the quarter feeds and balances to the latest branch as
it stood before the first round:

::

    core_clk branch balance: 24 branches, 58 clkbuf_8 added, latest 3.854 to 4.051 ns at ss
    clock core_clk slow: 9852 sinks, insertion 3.611 to 4.188 ns, mean 3.890
    clock core_clk fast: 9852 sinks, insertion 1.387 to 1.587 ns, mean 1.492
    clock axi_clk slow: 592 sinks, insertion 3.495 to 4.077 ns, mean 3.924
    clock fe_clk slow: 76 sinks, insertion 1.895 to 2.617 ns, mean 2.557

.. list-table::
   :header-rows: 1

   * - Figure at ss, placement-estimated
     - ``cts-1``
     - ``cts-2``
     - ``cts-3``
     - Limit
   * - core_clk insertion, max
     - 5.249 ns
     - 5.238 ns
     - 4.188 ns
     - 3.5 ns
   * - core_clk skew
     - 0.911 ns
     - 0.504 ns
     - 0.577 ns
     - 0.6 ns
   * - axi_clk mean less core_clk mean
     - +0.462 ns
     - +0.232 ns
     - +0.034 ns
     - 
   * - hold endpoints repaired after the tree
     - 581
     - 969 (stopped at -0.10 ns)
     - 718 (685 buffers)
     - 

``cts-3`` meets the skew and misses the insertion by 0.69 ns. Its latest branches were the
correlator gates: mux 0.74 ns, feed 0.40 ns, branch wire 0.6 ns, gate 0.3 to 0.5 ns and three stages
of the gate's tree, about 1.5 ns. Its routing stopped in global-route repair on a tree root
(``GRT-0183 ... heap underflow during 3D maze routing``), which the tree builder's non-default rule
caused, so flow/global_route.tcl now takes those rules off.

Trials on the same placement, each timed before the branch balance, then took about 0.5 ns off the
latest branch:

.. list-table::
   :header-rows: 1

   * - Change over ``cts-3``'s trunk
     - core_clk at ss
   * - none
     - 2.95 to 3.93 ns
   * - no dummy loads in the gates' and taps' trees
     - 2.91 to 3.90 ns
   * - and the clock mux upsized from mux2_2 to mux2_8
     - 2.68 to 3.67 ns
   * - and a sparse sixteenth (sinks over more than 700 um) halved into more taps
     - 2.46 to 3.76 ns, the gates now latest
   * - and the gates' branch buffers on the mux2_8 itself
     - 2.68 to 3.53 ns
   * - mux without feeds, all branches on it
     - 2.90 to 3.84 ns
   * - eight taps, or clusters of 20 within 40 um
     - 2.78 to 4.04, 2.50 to 3.76 ns
   * - the fifth line with each gate moved to the middle of its registers
     - 2.67 to 3.53 ns
   * - the fifth line with the branch buffers driving the taps' nets, no tap buffers
     - 2.90 to 4.09 ns

Run ``cts-4`` takes the fifth line into the flow: 27 taps, 35 branch buffers, no dummy loads and a
mux2_8.

::

    core_clk branch balance: 35 branches, 58 clkbuf_8 added, latest 3.430 to 3.612 ns at ss
    clock core_clk slow: 9852 sinks, insertion 3.214 to 3.642 ns, mean 3.469
    clock core_clk fast: 9852 sinks, insertion 1.247 to 1.440 ns, mean 1.347
    clock axi_clk slow: 592 sinks, insertion 3.286 to 3.884 ns, mean 3.721
    clock fe_clk slow: 76 sinks, insertion 1.895 to 2.611 ns, mean 2.550

Hold repair after the tree found 616 endpoints and met its 0.15 ns margin with 595 buffers.

.. list-table::
   :header-rows: 1

   * - Figure at ss, placement-estimated
     - ``cts-1``
     - ``cts-3``
     - ``cts-4``
     - Limit
   * - core_clk insertion, max
     - 5.249 ns
     - 4.188 ns
     - 3.642 ns
     - 3.5 ns
   * - core_clk skew
     - 0.911 ns
     - 0.577 ns
     - 0.428 ns
     - 0.6 ns
   * - core_clk insertion at ff, max
     - 2.068 ns
     - 1.587 ns
     - 1.440 ns
     - 
   * - axi_clk mean less core_clk mean
     - +0.462 ns
     - +0.034 ns
     - +0.252 ns
     - 

``cts-4`` meets the skew and is 0.14 ns over the insertion limit before routing. The routed
database (run ``route-2``) starts from ``cts-4``, and its figures decide the pending row.

Third attempt: gate clones and branch repeaters
-----------------------------------------------

Route-2's extracted wires put the insertion at 3.860 ns and the skew at 0.734 ns at ss. Its latest
register, on tap 3_3, shows where the time goes::

    core_clk_port_buffer6426/X (clkbuf_8)    0.225
    u_core_clk_mux/u_mux/X (mux2_8)          0.507   12 loads, 0.112 pF
    core_clk_trunk_3/X (clkbuf_16)           0.344
    core_clk_branch_3_3/X (clkbuf_16)        0.367   0.482 pF, slew 0.648 ns
    core_clk_tap_3_3/X (clkbuf_16)           1.035   slowed by its input slew
    three stages of the tap's tree           1.032

The third attempt went at the two causes that runs/clock_trunk.rst left open: the long branch wires
and the three stages below each correlator group gate. Each variant below was built on route-2's
placement and timed with placement-estimated wires after the branch balance, at ss, like the lines
above. ``cts-4`` is the control, rebuilt from the committed scripts on the same placement.

.. list-table::
   :header-rows: 1

   * - Variant
     - Latest branch after the balance
     - Balance buffers
   * - ``cts-4`` as committed (control)
     - 3.430 to 3.612 ns
     - 58
   * - gates over 400 registers cloned (20 gates), repeaters at most 900 um apart
     - 4.196 to 4.391 ns
     - 154
   * - clones, repeaters 1,400 um apart, gates on the feeds, taps beyond 1,500 um on the mux
     - 4.092 to 4.293 ns
     - 174
   * - the same with taps beyond 1,000 um on the mux
     - 4.353 to 4.554 ns
     - 206
   * - the same with no tap on the mux
     - 3.792 to 3.989 ns
     - 152
   * - the same with taps beyond 2,200 um on the mux
     - 3.850 to 4.051 ns
     - 158
   * - no clones, gates held at their registers, repeaters on branches over 1,600 um
     - 3.828 to 4.011 ns
     - 112

None came near the control. The clones, each over 284 registers, still got three stages from the tree
builder, so they saved no stage, and their twelve extra branches loaded the mux (24 loads, 0.217 pF,
0.70 ns against 0.46 ns) or the feeds (up to 18 loads, 0.53 ns). A clkbuf_16 at ss takes 0.3 ns with
no load and 0.45 to 0.58 ns at 0.18 to 0.24 pF, so a repeater on a 2 mm branch cost about as much as
the slew it removed. At the placement estimate the long branch of tap 3_3 took 1.24 ns to the tap's
output, 0.16 ns less than extracted, so the estimate understates the gain from a repeater, and no
variant was routed to measure it. The flow keeps the control's trunk.

The tree builder also moved the axi_clk mux 2.2 mm from its port to the middle of the axi_clk
registers. The port buffer then drove that wire, 64 antenna diodes and the mux through a 1.234 ns
slew (0.941 ns in the buffer and 0.794 ns in the mux), and axi_clk came 0.492 ns after core_clk on
average. flow/cts_prepare.tcl now holds the mux beside its port through the tree builder, and the
root buffer after it drives the wire to the tree through a repeater. With run ``cts-5`` on the new
placement:

::

    core_clk branch balance: 35 branches, 48 clkbuf_8 added, latest 3.383 to 3.582 ns at ss
    axi_clk balance: 0 clock buffers, -0.058 ns from core_clk's mean
    clock core_clk slow: 9853 sinks, insertion 3.179 to 3.839 ns, mean 3.452
    clock axi_clk slow: 593 sinks, insertion 3.250 to 3.672 ns, mean 3.499
    clock axi_clk fast: 593 sinks, insertion 1.287 to 1.460 ns, mean 1.391

axi_clk's mean is now 0.047 ns after core_clk's at ss and 0.048 ns at ff, against 0.492 and 0.193 ns
in ``cts-4`` once routed. The branch balance's delay buffers are now made at the top of the
hierarchy with flat names, since insert_buffer put them in the gate's module and the module path
then stood twice in the SPEF's net names (STA-1650 on 8 nets in route-2).

Fourth attempt: rework on the routed wires
------------------------------------------

Sign-off extracts with the kit's via resistances, and the flow's SPEF has the platform's via3 and
via4 at about a tenth of them. ``make signoff`` now runs the clock and lane scripts on the hand-off
SPEF of each corner. On that extraction ``eco-12`` reads:

::

    clock tree: ss, SPEF build/views/columbine_dcr_ss_100C_1v60.spef
    core_clk      3.987     3.185     3.462     0.802  u_trk3/code_word[17]$_DFFE_PN0P_/CLK, u_frame_sync/report_bits[167]$_DFFE_PP_/CLK
    clock tree: ff, SPEF build/views/columbine_dcr_ff_n40C_1v95.spef
    core_clk      1.452     1.184     1.279     0.267  u_trk3/code_word[17]$_DFFE_PN0P_/CLK, u_corr_bank/group[2].lane[2].u_correlator/low_q[3]$_DFF_P_/CLK

against the 3.712 and 0.624 ns that the flow's SPEF gave at ss. This is the baseline of the attempt.

Stage costs
~~~~~~~~~~~

The stages below are read from the extracted wires of ``eco-12`` at ss with the 5% derate, each with
its own load and input slew. The latest register hangs on tap 3_3:

.. list-table::
   :header-rows: 1

   * - Stage
     - Load
     - Delay (ns)
   * - port and port buffer clkbuf_8
     - 
     - 0.041 + 0.211
   * - clock mux mux2_8
     - 12 loads, 0.109 pF
     - 0.493
   * - quarter feed core_clk_trunk_3
     - 6 loads, 0.060 pF
     - 0.406
   * - branch core_clk_branch_3_3
     - 2.2 mm of wire, 0.406 pF
     - 0.366
   * - tree-stage balance buffer at the tap
     - input slew from that wire
     - 1.259
   * - tap core_clk_tap_3_3
     - 
     - 0.225
   * - two levels of the tap's tree
     - 0.287 and 0.052 pF
     - 0.523 + 0.458
   * - total
     - 
     - 3.987

A tracking channel's gate shows the other late path: mux 0.493, branch 0.658 into 2 mm of wire
(0.344 pF), clock gate 0.612 with a 0.531 ns input slew, then three levels of the gate's tree, 0.500,
0.681 and 0.449 ns, to 3.650 ns. The front-end pocket's latest core_clk register
(``u_fe_decimator/sample_count[10]``) is at 3.365 ns behind tap 0_0.

The balance buffers had been placed at the far ends of the branch wires on placement estimates,
where their input slew is slowest. Taking them out with the port buffer leaves each branch at its
natural arrival, which these stages put at 3.44 ns for the tracking gates (3.650 less the port
buffer) and at 3.51 ns for tap 3_2, the latest branch that carries no balance buffer. That is over
the 3.2 ns that a tree stage needs for routing to land within 3.5 ns, so no variant below was a
candidate for release. Each was built on ``route-4``'s routed database as an ECO
(``make eco ECO_VARIANT=...``), to measure where the time goes on routed wires, and each figure is
the clock script on the variant's own extraction with the kit's vias.

Trials
~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change on the routed database
     - core_clk at ss
     - Cause of the miss
   * - ``eco-12``
     - none (release 1.3)
     - 3.987 ns, skew 0.802 ns
     - far-end balance buffer on tap 3_3's 2.2 mm branch
   * - ``eco-13``
     - port and balance buffers out, a clkbuf_16 midway on each branch whose far end saw over
       0.4 ns, balance at the branch roots
     - 4.582 ns, skew 1.260 ns
     - the antenna diodes stayed on the first half of each repeated branch, so its wire still ran
       to the far end and back (2.2 mm for 1.1 mm); the repeater then took 0.80 ns
   * - ``eco-15``
     - as ``eco-13`` without repeaters; trees of three levels below a tap or tracking gate, and
       axi_clk's of four, built again as two
     - 5.476 ns, skew 2.566 ns; axi_clk mean 1.228 ns after core_clk's
     - a gate driving eight leaf buffers saw 0.486 pF and took 2.181 ns, axi_clk's root 0.778 pF;
       the session's estimate had timed the new nets without wires
   * - ``eco-17``, first session
     - port and balance buffers out, tap 3_2's branch moved from its quarter feed onto the mux,
       routed and extracted
     - 3.677 ns, skew 1.263 ns
     - tap 3_1 took 1.306 ns behind a branch wire routed on 1.4 mm of met2 (slew 1.3 ns)
   * - ``eco-17``, second session
     - balance at the branch roots on those wires (101 clkbuf_8), a clkbuf_8 at two SRAM clock
       pins, routed and extracted
     - 3.855 ns, skew 0.782 ns; axi_clk mean 0.131 ns before core_clk's
     - the natural 3.677 ns, and taps whose own sinks spread over 0.47 ns, which a root stage
       cannot close
   * - ``eco-18``
     - as ``eco-17``'s first session, with the distribution nets routed again on met3 and met4 only
     - 3.673 ns, skew 1.259 ns
     - the same wires came back, met2 included: the layer range did not reach them, and why was
       not found

``eco-17`` went on through the repairs, which found the hold misses that the balance had made and
mended them on the balance session's extracted wires (the ECO's own timing, worst hold at ff):

.. list-table::
   :header-rows: 1

   * - Session
     - Before repair
     - After repair
   * - func
     - -0.099 ns (u_frame_sync/report_bits[198], scan input)
     - +0.006 ns, 2 delay cells beyond repair
   * - shift
     - -0.015 ns
     - +0.053 ns

Its last routing session was stopped, since the clock had already missed, so ``eco-17`` has no final
database and no sign-off run.

The latest natural path of ``eco-17``, with no balance stage left::

     13    0.118    0.331    0.517    0.559 ^ u_core_clk_mux/u_mux/X (sky130_fd_sc_hd__mux2_8)
      5    0.053    0.112    0.408    0.967 ^ core_clk_trunk_3/X (sky130_fd_sc_hd__clkbuf_16)
     23    0.388    0.403    0.366    1.333 ^ core_clk_branch_3_1/X (sky130_fd_sc_hd__clkbuf_16)
      1    0.013    0.087    1.306    2.639 ^ core_clk_tap_3_1/X (sky130_fd_sc_hd__clkbuf_16)
      2    0.040    0.094    0.270    2.909 ^ clkbuf_0_core_clk_tap_3_1_clk/X (sky130_fd_sc_hd__clkbuf_16)
     12    0.151    0.248    0.402    3.311 ^ clkbuf_1_0__f_core_clk_tap_3_1_clk/X (sky130_fd_sc_hd__clkbuf_16)
     15    0.051    0.109    0.363    3.674 ^ clkbuf_leaf_18_core_clk_tap_3_1_clk/X (sky130_fd_sc_hd__clkbuf_16)

Cause
~~~~~

The clock mux stands beside the core_clk pin on the south edge, between two SRAMs, and every branch
leaves it through the channel between them, about 65 um wide and 600 um long. The branch wires run 1.1 to 2.8 mm to taps in the
middle of the die, and the router lays 1.0 to 1.4 mm of several of them on met2, at 0.9 ohm/um
against 0.16 ohm/um on met3 and met4, so they reach their taps with slews of 1.3 ns at ss and each
tap takes 1.3 ns. The balance buffers of the tree stage had hidden part of this. With them gone the
latest branch arrives at 3.68 ns, before any balance, and the root stages that balance the others
can only add to it. Taps that hold SRAM clock pins spread over 0.47 to 0.49 ns among their own
sinks, so balancing at the roots leaves the skew near 0.8 ns as well.

What the next attempt needs, from these figures: the distribution on met4 and met5 under a
non-default rule of double width, held to those layers through detailed routing (a layer range
set in the ECO did not reach the wires in ``eco-18``), or a trunk that leaves
the south edge once and splits in the middle of the die, and the SRAM clock pins on leaves of their
own. Each is a new clock tree and layout at the tree stage. The rework's scripts stay in the ECO
behind ``ECO_SKEW=1`` (flow/eco_skew.tcl and flow/eco_balance.tcl); release 1.3's layout is built
without them.

runs/core_clk_tree.png shows the core_clk distribution of ``eco-12`` over the placement
(flow/clock_image.tcl): the mux at the south edge, the branch wires through the channel between the
southern SRAMs, and the taps and gates they feed.
