Releases
========

Each release hands off one routed database of ``columbine_dcr``, judged by a release run
(``signoff run signoff/columbine_dcr.toml --release``). Each release is identified below by the commit
that records it, because ``git tag`` lists no tags in this repository.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout handed off
     - Release run
     - Verdict
   * - 1.0
     - 03b6ac5
     - ``route-3``
     - ``release-1``
     - SIGNOFF FAIL on rtl, slack, electrical and record
   * - 1.1
     - 5eeba6b
     - ``eco-9``, the ECO on ``route-3``
     - ``release-2``
     - SIGNOFF PASS, 31 passed
   * - 1.2
     - 9061a96
     - ``eco-10``, the ECO on ``route-4`` (``clean-1``)
     - ``release-3``
     - SIGNOFF PASS, 31 passed
   * - 1.3
     - 7991857, recorded in a20495a
     - ``eco-12``, the ECO on ``route-5`` (``clean-2``), equal to ``eco-10``
     - ``release-4``
     - SIGNOFF PASS, 31 passed
   * - 1.4, first layout
     - 817a0dd, recorded in 6613a86
     - ``eco-27``, release 1.4's ECO on ``eco-21`` (release 1.3 rebuilt)
     - ``release-5``, on signoff/columbine_dcr_eco.toml
     - SIGNOFF PASS, 32 passed; superseded
   * - 1.4
     - 527499c, tagged v1.4 where it is recorded
     - ``eco-33``, release 1.4's ECO with the met2 session on ``eco-32``, in the clean checkout ``clean-5``
     - ``release-6``, on signoff/columbine_dcr_eco.toml
     - SIGNOFF PASS, 32 passed

Release 1.4 is the hand-off. Its ECO and figures are in the `release 1.4 record
<eco_release_1_4.rst>`_. Its first layout, ``eco-27``, left one distribution branch on met2 and hold
at ff 7 ps below release 1.3's, and was not built from a clean checkout; ``eco-33`` meets the layer
rule, keeps hold at release 1.3's figure and was built by ``make signoff`` in ``clean-5``
(runs/clean.rst). The tag v1.4 moved from 6613a86, which recorded ``release-5``, to the commit that
records ``release-6``. The core_clk insertion and skew at ss stay open in every release, and
the attempts to close them are described after the releases.

Release 1.5, which cuts the workload power with clock gates, is not released. Its RTL, estimate and
first trials are in the `release 1.5 power record <power_release_1_5.rst>`_ and its tree trials in the
`release 1.5 clock tree record <clock_tree_release_1_5.rst>`_. A routed trial of the gated RTL without
the ECOs (``route-11``) drew 73.02 mW in the sign-off's power run, against release 1.4's 119.57 mW
(``power-1``, release 1.4 rebuilt in ``clean-6``), but the tree of the gated RTL misses release 1.4's
at the tree stage (best ``tree15-15``, 4.094 / 0.826 ns at ss against 3.802 / 0.518 ns). With the
gates that set the tree's balance target taken back (42 gates, e8298fc) the best tree reads 4.092 /
1.075 ns (``tree15-18``) and its flow stops in global routing on congestion after the antenna repair,
so the ECOs and the sign-off of release 1.5 have not run, and release 1.4 stays the hand-off. Its
layout is built by ``make signoff`` at its commit 10da743, where the variants base, eco and eco2
hold it; later commits build release 1.5 in the variants power, power_eco and power_eco2.

Releases 1.0 to 1.2
-------------------

Release 1.0 handed off ``route-3`` itself, and its release run ended in SIGNOFF FAIL on rtl, slack,
electrical and record (`First sign-off run <signoff.rst>`_). Release 1.1 handed off ``eco-9``, the
scripted ECO on ``route-3``, from the synthesis before the region matcher's change.

Release 1.2 handed off ``eco-10``, the layout of the first clean-checkout ``make signoff``
(``clean-1``). The sign-off run of ``clean-1`` failed the rebuilt check against the views of the layout
before it. Its release run passed once the views of ``eco-10`` had been committed.

Release 1.3
-----------

Release 1.3 hands off ``eco-12``, the layout of release 1.2 (``eco-10``) rebuilt from a clean
checkout. Run ``clean-2`` (`The clean-checkout make signoff <clean.rst>`_) cloned release 1.2 into an
empty build folder and ran ``make signoff``. Synthesis, the flow to GDS (``route-5``, 1 h 51 min) and
the ECO (``eco-12``, 52 min) gave the same netlists and parasitics as ``clean-1``, byte for byte.

Its first sign-off run (``signoff-5``) failed only the rebuilt check. The Liberty models held the same
timing groups as the committed ones in another order, because ``write_timing_model`` orders them
differently from one session to the next. flow/views_timing.tcl now sorts them, and the models were
committed again in that order (7991857). ``make signoff`` was then run again in the same checkout at
7991857. Since the flow and ECO stages were up to date by their input digests, it built the views again
and ran the sign-off run (``signoff-6``) and the project's scripts::

    SIGNOFF PASS columbine_dcr: 31 passed; not applicable: frozen, levels, faults

The rebuilt check passed, since the models of that session equal the committed ones byte for byte, and
so did the record check against runs/signoff.csv. The Liberty check in that ``make signoff`` passed at
both corners, and ``make views`` run after it gave the same LEF and Liberty files again. The release
run, ``signoff run signoff/columbine_dcr.toml --release -j 12`` on ``eco-12`` (run ``release-4``), ended
in ``SIGNOFF PASS columbine_dcr: 31 passed; not applicable: frozen, levels, faults``.

Every project script passed on ``eco-12`` but the clock tree script at ss, which then read the flow's
SPEF. There core_clk's insertion was 3.712 ns and its skew 0.624 ns, against the specification's 3.5
and 0.6 ns. The hand-off views are those of ``eco-10``, equal to those of ``eco-12``.

After release 1.3
-----------------

The clock tree and lane skew scripts now read the hand-off SPEF of each corner in ``make signoff``,
extracted with the kit's via resistances as sign-off extracts, where they read the flow's SPEF before.
The flow's SPEF has the platform's via3 and via4, about a tenth of the kit's, and read core_clk
0.275 ns earlier at ss on the same layout. On the hand-off extraction ``eco-12`` gives core_clk an
insertion of 3.987 ns and a skew of 0.802 ns at ss (1.452 and 0.267 ns at ff). Release 1.3 therefore misses
the specification's 3.5 and 0.6 ns by more than the 3.712 and 0.624 ns that the flow's SPEF gave.
signoff/pending gives these figures.

``make signoff`` was run from a clean checkout with an empty build folder a third time, as ``clean-3``.
It was stopped once at the start of its ECO, when the ECO's makefile changed, and started again at
532377f in the same checkout, where the flow's stages were up to date by their input digests. It
rebuilt the layout of ``eco-12`` byte for byte (``route-6``, ``eco-19``), and its sign-off run gave
SIGNOFF PASS (``signoff-7``, 31 passed, rebuilt and lock among them). Every project script passed on
its final database but the clock tree script at ss on the hand-off SPEF (3.987 / 0.802 ns), so
``make signoff`` exited with status 2. ``clean-3`` shared the machine with the fourth attempt's trials
and took 2 h 37 min for the flow, 1 h 13 min for the ECO and about an hour for the sign-off run. No
release run was made.

The tree stage's scripts (flow/cts_prepare.tcl, flow/cts.tcl, flow/clock_trunk.tcl) then came to select
the core_clk distribution by ``CLOCK_TREE``, whose default builds release 1.3's trunk. The tree stage
built from them on release 1.3's placement (run ``t13``) equals ``route-4``'s tree database byte for
byte. The routing layers moved into flow/routing_layers.tcl, which global routing, detailed routing and
the clock script share, and the cut resistances into flow/cut_resistance.tcl, which the views'
extraction reads. Both run the same commands as before.

A fourth ``make signoff`` from a clean checkout with an empty build folder (``clean-4``, at caa9e37,
on a new machine) rebuilt the flow (``route-7``), the ECO (``eco-20``, the same summary figures as
``eco-12``) and the views. Its sign-off run gave SIGNOFF PASS (``signoff-8``, 30 passed, rebuilt among
them). Lock was not applicable there, as the clone had no lock beside it. The project's scripts gave
the same results as in ``clean-3``, and the distribution layer check (``make clock-layers``), which
``make signoff`` now runs, failed on 8 of 94 nets, and ``make signoff`` exited with status 2. No release
run was made, and release 1.3 stays the hand-off.

core_clk attempts
-----------------

Five attempts at core_clk's insertion and skew at ss are recorded in `core_clk trunk
<clock_trunk.rst>`_, the first of them in `First clock tree <clock_tree.rst>`_. The figures are
insertion and skew at ss, read as the table says.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Runs
     - Best core_clk figure at ss
     - Read on
   * - stock tree
     - ``cts-1``
     - 4.34 to 5.25 ns after the port
     - placement-estimated wires
   * - four trunk designs
     - ``cts-2`` to ``cts-4``, ``route-2``
     - 3.642 / 0.428 ns (``cts-4``), 3.860 / 0.734 ns once routed (``route-2``)
     - placement-estimated wires, then the flow's SPEF
   * - gate clones and branch repeaters
     - trials on ``route-2``'s placement
     - no variant came near the control's latest branch of 3.430 to 3.612 ns
     - placement-estimated wires
   * - rework on the routed wires
     - ``eco-13`` to ``eco-18``
     - 3.855 / 0.782 ns once balanced (``eco-17``)
     - the variant's extraction with the kit's vias
   * - one trunk through the channel
     - ``t5a`` to ``t5i``
     - 3.936 / 0.593 ns at the tree stage (``t5e``), against 3.1 / 0.25 ns
     - global routing with the kit's cut resistances

Release 1.3's own tree read 3.712 / 0.624 ns on the flow's SPEF, 3.987 / 0.802 ns on the hand-off
SPEF and 3.802 / 0.518 ns at the tree stage (``stage-1``).

Fourth attempt
~~~~~~~~~~~~~~

The fourth attempt reworked the tree on the routed database as an ECO. The clock port buffers and the
balance buffers that the tree stage had put at the far ends of the branch wires were taken out, a late
tap's branch moved onto the clock mux, and the branches were balanced at their roots on extracted
wires, ahead of hold repair in both modes. Its best balanced figure was 3.855 ns and 0.782 ns at ss
(``eco-17``), and before any balance its latest branch already reached 3.677 ns. The branch wires leave
the mux at the south edge through a 65 um channel between two SRAMs and run 1.1 to 2.8 mm, partly on
met2, and taps see 1.3 ns slews. Closing the target needs a new clock distribution and layout. The
rework stays in the ECO behind ``ECO_SKEW=1``, and ``make signoff`` builds release 1.3's layout
without it.

Fifth attempt
~~~~~~~~~~~~~

The fifth attempt rebuilt the distribution at the tree stage from one trunk. The mux at the pin drives
one met4 wire up the channel to a root at its north mouth. From there one unrepeated branch runs to
each group of registers, each clock gate and each SRAM's group, with two levels below each
(``CLOCK_TREE=one_trunk``, flow/clock_one_trunk.tcl).

A stage-cost estimate from the ss Liberty (scripts/clock_estimate.tcl) found no structure of that plan
within the 3.1 ns that the tree stage must reach to leave room for routing. Its latest paths came to
3.8 to 4.4 ns, because the port buffer, the mux and the root take 1.44 ns before any branch, and at ss
a repeater costs more than the wire it shortens. The best tree-stage trial (``t5e``, global routing
timed with the kit's cut resistances) read 3.936 ns and 0.593 ns, against 3.802 ns and 0.518 ns for
release 1.3's own tree at the same stage. Nothing was routed.

The same work found why release 1.3's branches ran on met2. The global router lowers a clock net's
layers where met3 and met4 have no free track, and 35 branch wires filled the channel's met4. With one
trunk only one distribution wire crosses the channel, but the router then lowered 19 of ``t5e``'s 117
distribution nets in the logic band north of the root, where the layer rule is not met either.

The lighter structures named as levers (no root, an express wire to the east end, one gate per
correlator) were estimated afterwards at 4.2 to 4.7 ns (flow/estimate/levers/). Six clkbuf_16 stages
with no wire beyond the trunk came to 2.50 ns, which leaves 0.6 ns for the wire that spreads the clock
over the core. Release 1.3 stays the hand-off, and the target stays in signoff/pending with its best
figure and cause.
