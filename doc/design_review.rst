Design review
=============

The plan was reviewed against the requirements before design work, and again after a second reading
of the plan. Each finding below gives a case that failed on the plan as it then stood, its severity,
the fix now in the plan, and the test or run that covers it. Bench runs are named by their plusargs
(for example ``test=dec``). Flow runs are named as in the runs table in runs/, which gives their
figures.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A symbol spans two 1 ms epochs and the decoder pairs symbols into branches. Starting one epoch
       late mixes halves of two symbols, and a one-symbol pairing offset gives no code branch at all,
       so no message passes CRC-24Q.
     - high
     - The symbol selector finds the symbol edge from prompt sign changes at even and odd epochs over
       100 ms. The decoder moves its branch pairing by one symbol after ``FLIP_SYMBOLS`` symbols
       without a CRC pass. ``SYMBOL_PARITY`` and ``BRANCH_OFFSET`` are in ``STATUS``.
     - bench ``test=dec`` (pairing one symbol off, ends in a decoded message); unit test
       ``make unit-symbols`` (symbol edges at odd epochs)
   * - O2
     - With 3-bit samples, ``AI^2 + AQ^2`` over 1 ms is of the order of 10^5, so most 16-bit map
       entries saturate and every bin's peak ties.
     - high
     - A programmable right shift after squaring (``POWER_SHIFT``, default 8, rounded half up).
     - bench ``test=acq`` (a signal bin against the model, no saturated entry) and
       ``test=workload`` (a noise-only bin)
   * - O3
     - An ``axi_clk`` request flop is high for two ``core_clk`` edges, so a window write lands twice
       and auto-increment skips a word.
     - medium
     - Every request from the bus to the core is a level handshake that the core acts on once.
     - bench ``test=acq`` (snapshot load and read-back word by word), ``test=dec`` (each injected
       symbol decoded once)
   * - O4
     - At 96 correlators the last pass covers phases 2,016 to 2,111, and phases of 2,048 and above
       would wrap onto words 0 to 31 and bias the peak.
     - medium
     - Phases of 2,046 and above are neither written nor searched.
     - bench ``test=acq`` (a signal at phase 2,044) and ``test=workload`` (a signal at phase 21)
   * - O5
     - Unquantized soft symbols of about 13 bits let the path-metric spread pass 128, so modulo
       comparison picks wrong survivors.
     - medium
     - 3-bit symbols, scaled from a running mean of the prompt magnitude, and injected symbols of the
       same width. The spread stays at most 84.
     - bench ``test=dec`` (full-scale injected symbols); the model's self-check records the worst
       spread
   * - L1
     - An asynchronously asserted bus reset clears bus registers at an arbitrary point of the core
       clock's cycle while core logic samples them.
     - high
     - Core and bus resets are synchronized on assertion and release. The front-end reset stays
       asynchronous on assertion.
     - bench ``test=reset`` (each reset alone in mid-traffic, an access in the first cycle after)
   * - L2
     - A window read accepted just before ``core_rst_n`` never gets ``rvalid``, and AXI4-Lite has no
       abort.
     - high
     - The bus side answers such a request with ``SLVERR`` and zero data.
     - bench ``test=reset`` (core reset during a window read and a window write)
   * - L3
     - 64 reports for other regions fill the queue, and a subscribed report then finds it full and is
       never matched.
     - high
     - Matching from the framer's held copy as soon as the CRC checks, whatever the queue holds.
     - bench ``test=queue``
   * - L4
     - sky130 scan flops keep their D checks with ``scan_en`` at 1, so functional ports have no delay
       in shift and fail the constrained and crossings checks.
     - medium
     - Every timed port has 10.0 ns on ``scan_clk`` in shift.
     - ``signoff run --early`` on the placed database in CI; the constrained and crossings checks of
       the full sign-off runs ``signoff-4`` on ``eco-10`` (run ``clean-1``) and ``signoff-6`` on ``eco-12`` (run ``clean-2``)
   * - L5
     - A chain can pass from a synchronizer's first stage to a lockup latch.
     - medium
     - Each synchronizer is stitched as one unit.
     - the floorplan check's chain item, the scan shift simulation on the final netlist and the
       crossings check of the full sign-off runs ``signoff-4`` on ``eco-10`` (run ``clean-1``) and ``signoff-6`` on ``eco-12`` (run ``clean-2``)
   * - B1
     - The port buffer, clock mux and two clock buffer levels put the capture clock 1.15 ns (rising)
       and 1.46 ns (falling) after ``FE_CLK``, against 0.18 to 0.24 ns of data path, so the lane
       skew misses -1.0 ns at ss.
     - high
     - Capture flops on one buffer right after the clock mux, outside balancing, and matched delays
       in each lane. ``FE_D`` input -max rounded up to 12.274 ns.
     - the lane skew script at ss and ff on ``cts-5``, ``route-3``, ``eco-9`` and ``eco-10`` with
       extracted parasitics
   * - B2
     - The pocket is 2.8 mm from the clock root, and a stock trunk gives about 3.3 ns of insertion
       with OCV against 3.5 ns.
     - medium
     - No core_clk sinks in the far pocket, macro clock pins toward the root, a planned trunk with an
       insertion estimate before tree synthesis.
     - the clock insertion and skew script at ss and ff on ``cts-5``, ``route-3``, ``eco-9`` and
       ``eco-10`` with extracted parasitics (runs/clock_trunk.rst, runs/clean.rst)
   * - B3
     - The SRAMs' 0.04 ns address and mask transition limit cannot be met at ss, so repair stops and
       the slew check fails.
     - medium
     - A run-time copy of the Liberty view with 0.06 ns in place of 0.04 ns, a buf_8 at each pin
       (a buf_12 after the ECO), the pins listed as macro pins. OpenSTA takes no pin limit from an
       SDC, so sign-off holds the listed pins to the SDC's design limit of 1.5 ns, and the ECO report
       gives their own worst transition against 0.06 ns, which no cell of the kit can hold at ss
       once a wire joins the pin (runs/eco.rst).
     - the electrical check of the full sign-off run ``signoff-4`` on ``eco-10``, and the ECO report
       of ``eco-10``
   * - B4
     - ``fe_rst_n`` comes from the south edge, 2 mm from the pocket, which breaks either the 50 um
       port-register rule or the lane skew.
     - medium
     - Asynchronous resets are exempt, run as buffered nets bounded by ``set_max_delay``, and
       ``fe_rst_n`` takes the westernmost south slot.
     - the floorplan check in CI and on ``eco-10``; the lane skew script on ``eco-10``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a 2 s flip timeout, a correct offset set just after a message start is flipped away at
       2.00 s, before the next message's CRC passes at 2.04 s. About 14% of starting phases never
       decode.
     - high
     - The offset flips only after ``FLIP_SYMBOLS`` symbols (default 2,000, 4 s) without a CRC pass,
       counted from the last pass or flip.
     - the model's self-check over starting phases (every one decodes at 4 s, some are lost at
       2 s); bench ``test=dec`` (2,114 symbols from the slowest starting phase, no flip, the
       following messages pass)
   * - R2
     - 64 unmatched reports fill the queue during a long sleep, and the subscribed report that wakes
       the host is then dropped.
     - high
     - A full queue discards its oldest entry, unless software is reading it, and keeps the new
       report. Discards and drops are counted.
     - bench ``test=queue``
   * - R3
     - A peak phase is relative to the first snapshot sample, but nothing links the snapshot to the
       live samples that a channel tracks, so a channel starts up to 1,023 chips off.
     - high
     - A decimated sample counter modulo 2,046, latched as ``SNAP_T0`` at the first snapshot sample,
       and each channel starts at a programmed count.
     - bench ``test=link`` (a snapshot captured through the front end, searched, and a channel
       started at ``SNAP_T0`` plus the peak phase, whose prompt dump matches the model)
   * - R4
     - With toggle events, a reset of one domain alone leaves a toggle and its copy unequal, so a
       pending wake is cleared or a queue pop acts that nobody sent.
     - medium
     - Every request from the bus to the core is a handshake of levels, which either reset withdraws
       cleanly.
     - bench ``test=reset`` (each reset alone after odd and even request counts)
   * - R5
     - ``WAKE`` rises before the report is queued, so a fast host clears it, finds an empty queue
       and sleeps again.
     - medium
     - ``WAKE`` is set only after the report's last word is written and the count updated, or its
       drop counted. A set wins over a clear in the same cycle.
     - bench ``test=dec`` (queue count already updated when ``wake_irq`` is first seen)
   * - R6
     - The bus side learns of a core reset two ``axi_clk`` edges after core logic entered it, so a
       write can still be accepted into a core in reset.
     - medium
     - Core logic enters reset four ``core_clk`` cycles after the reset request, which the bus side
       reads directly to take its ready outputs low.
     - bench ``test=reset`` (no transfer accepted once core logic is in reset)

Third review: core_clk tree rework
----------------------------------

The plan's rework of the core_clk tree after release 1.3 was reviewed before any of it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A rule of thumb for a clkbuf_16 stage fails at its own loads: at 0.25 pF and a 0.35 ns input
       slew a stage takes about 0.6 ns at ss, so a path budgeted at 3.2 ns recounts to over 4 ns.
     - high
     - Each stage is costed from the ss Liberty with its own load and input slew, and a path
       estimate to the latest sinks, the front-end pocket's among them, must show 3.2 ns before a
       structure is built.
     - the stage costs of ``eco-12`` in runs/clock_trunk.rst (fourth attempt), which put the latest
       branch at 3.44 to 3.51 ns once the port and balance buffers go, so no variant was a release
       candidate; the variants ``eco-13`` to ``eco-18`` measured on their own extraction
   * - T2
     - The margins left less than the derate and the routing growth: 3.51 ns of stages reads
       3.69 ns derated, and 0.16 to 0.27 ns of growth on the long branches takes it to 3.5 to
       3.6 ns.
     - high
     - Every budget is stated as the clock script reads it (derated, kit via resistances), the tree
       stage is held to 3.2 ns and 0.35 ns of skew, and ``make signoff`` runs the clock and lane
       scripts on the hand-off SPEF of each corner.
     - the clock script on the hand-off SPEF of ``eco-12`` (3.987 / 0.802 ns at ss, 1.452 /
       0.267 ns at ff) and on each variant's extraction; ``make signoff`` in run ``clean-3``
   * - T3
     - Late arrivals at both ends read 1.05 times the nominal spread, while STA's skew between a
       launching and a capturing register (late launch, early capture beyond the common point) is
       wider.
     - medium
     - The limit is the spread of derated late arrivals over every core_clk register and SRAM clock
       pin, the window that the neighbouring blocks balance against. The clock script also prints
       STA's worst register-pair skew for information; timing in every mode includes it.
     - the clock script's two figures (``eco-12`` at ss: 0.802 ns spread, 1.319 ns register pair)
   * - T4
     - Clock gates cloned per placed cluster cannot be named by the RTL, so the netlist holds more
       gate latches than the RTL and equivalence fails.
     - medium
     - Only one gate per correlator, placed in the RTL, is allowed.
     - not built: the fourth attempt kept the RTL's gates, since its latest paths ran through taps
       and tracking gates rather than the correlator gates; the rtl and equiv checks of the sign-off
       runs cover the unchanged netlist
   * - T5
     - A clock-only routing ECO that delays early branches by up to 0.25 ns at ss takes about
       0.1 ns of hold at ff from every path into them, which a scan hop at +0.02 ns cannot absorb.
     - medium
     - The branch balance runs in the ECO ahead of hold repair in both modes, and its clock nets and
       the data nets that repair changes are routed and extracted before the next session.
     - the func and shift sessions of ``eco-17`` (flow/eco_skew.tcl and flow/eco_balance.tcl ahead
       of them): hold at ff went from -0.099 to +0.006 ns in func and from -0.015 to +0.053 ns in
       shift, on the ECO's own timing; no sign-off run covers it, since ``eco-17`` was stopped before
       its final route

Fourth review: core_clk from one trunk
--------------------------------------

The plan's distribution from one trunk, in its first form (u_msgq moved to the southeast corner, the
clock pins at the sinks' centroid in the freed south stretch, a balanced tree of few levels to
3.2 ns at the tree stage), was reviewed with the ss Liberty and the macro views before any of it was
built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Built to 3.2 ns and 0.35 ns, the latest branches grow 0.16 to 0.27 ns in detailed routing
       while short ones barely move, so the skew reaches 0.62 ns, and a root balance that also moves
       the latest arrival takes the insertion to about 3.65 ns.
     - high
     - The tree stage is held to 3.1 ns and 0.25 ns at ss on global-route extraction with the kit's
       cut resistances. The routed branch balance delays only branches earlier than the latest and
       fails if the latest moves, and axi_clk's root delay is set again after it.
     - ``make clock-tree-stage`` (scripts/clock_tree.tcl with the tree-stage limits) on ``t5e``:
       3.936 ns and 0.593 ns, a miss, so nothing was routed. Release 1.4's ECO balances the
       rerouted branches at their roots and fails if its estimate moves the latest arrival, on
       pin loads ahead of routing; with 0.2 ns a stage ``eco-24`` moved it from 3.721 to 3.798 ns
       once routed, and with 0.25 ns ``eco-27`` read 3.711 ns and 0.528 ns at ss on the hand-off
       SPEF, and ``eco-33``, the released layout with the last branch on met4 too, 3.700 ns and
       0.515 ns (runs/eco_release_1_4.rst). A check of the latest arrival on the routed extraction was
       not built.
   * - V2
     - From any pin in the freed stretch the front-end pocket is farther than from the channel at
       x 1,476 um, and a balanced tree puts branch points on the latest path.
     - high
     - The pin stays in the channel at x 1,476 um, and the latest paths get no branch before their
       taps, with nearer taps delayed to match.
     - the stage-cost estimate (scripts/clock_estimate.tcl, flow/estimate/), which found unrepeated
       branches faster than repeater chains at ss and put the latest paths at 3.8 to 4.4 ns; the
       tree-stage figure of ``t5e``
   * - V3
     - u_msgq in the southeast corner opens 43 of its 80 port-0 pins into a 60 um gap under
       u_region.
     - medium
     - u_msgq stays where release 1.3 put it, and only the trunk crosses the channel.
     - ``t5e`` is built on release 1.3's placement, so no macro moved; the floorplan check on
       ``t5e``'s tree database passes (7 macros at release 1.3's places, 0 failed); global routing
       of ``t5e``'s tree database ended with no overflow on any layer

Fifth review: workload power
----------------------------

The plan's section on workload power, in its first form (the SRAMs fixed at 31.5 mW, a gate on
every group of at least 16 flops that loads under one enable, registered enables, held broadcast
buses), was worked through with the Liberty, the RTL and the bench's data before any RTL was
changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The sign-off counts 46.0 mW for the SRAMs, not 31.5 mW: beside 4.5 mW each it adds clk0's
       internal power from the macro Liberty, 13.8 pJ at each edge (9.6 pJ on the 1 KB macro) whether
       the macro is selected or not, 2.15 mW for a 2 KB macro at 78 MHz. The logic therefore draws
       about 73.6 mW and the cut is 27% of it. In the workload ``u_msgq`` and ``u_region`` are never
       accessed and ``u_surv`` takes two writes.
     - high
     - The base is taken from the power run's own macro figure, and each SRAM's clk0 passes a clock
       gate at the macro, opened by its chip select.
     - the breakdown of release 1.4's power run ``power-1`` (46.04 mW of macros, 14.54 mW of it
       clk0) and the routed trial's ``power-2`` (32.08 mW, 0.58 mW of clk0), runs/power_release_1_5.rst;
       ``make power-estimate``: 13.92 mW from the SRAM gates. Release 1.5's own sign-off power run
       has not been made
   * - P2
     - The broadcast buses already hold between samples and the bank takes a sample in 4,092 of
       4,095 cycles, so data gating saves nothing. Of the 3,359 flops outside the bank and channels,
       reg_bank's 476 run on axi_clk, about half of acquisition control's load in every cycle of a
       pass and the 512-flop metric ring turns in every cycle, leaving about 8.5 mW. The bank's dump
       registers (64 x 34 flops, loading in about 130 of 4,095 cycles) were left out.
     - high
     - Data gating is dropped. The dump registers, the idle SRAM clocks and the units that stop when
       idle, the metric ring among them, are costed from the workload's duties and the Liberty
       before any RTL.
     - ``make power-estimate`` (scripts/power_estimate.py on the release 1.4 duties of
       ``make power-duty-base``): 32.28 mW against 19.6 mW; the routed trial ``power-2`` read
       73.02 mW against release 1.4's 119.57 mW
   * - P3
     - flow/clock_trunk.tcl gives every clock gate on the mux net a clkbuf_16 branch of its own
       through the channel between u_pmap1 and u_msgq. At ss the mux adds about 1.75 ns per pF, so
       each gate's 10 fF adds about 18 ps to every core_clk sink, and a 2 mm branch draws about
       0.1 mW, more than a 16-flop group saves.
     - high
     - A gate that serves fewer than 300 sinks joins the tap or gate tree that serves its registers,
       at the height of the stages it stands for. Each gated path is costed at ss before the build.
     - ``make clock-estimate`` on the gate paths (flow/estimate/gates/): every gated path 0.15 to
       0.37 ns earlier than its plain neighbour, 30 gates on the mux 1.15 ns later on every sink.
       No new gate hangs on the mux since ``tree15-15``, which took the mux from 15 loads to
       12. The gates whose paths set the balance target were taken back or, for the correlator
       dumps, made one a group on the group gate's branch (e8298fc). Open: the built trees read
       4.092 / 1.075 ns at best at the tree stage (``tree15-18``) against 3.802 / 0.518 ns
       (runs/clock_tree_release_1_5.rst), and the hand-off SPEF of release 1.5 does not exist yet
   * - P4
     - The peak registers in power_unit load under a comparison of the new power with the running
       peak. Registered, that enable opens the gate one edge late, so an even phase that wins is
       never taken, and on the bench's acquisition map the peak moves from 0x66B5 at phase 0x7FC to
       0x15DF at 0x037.
     - medium
     - Every gate's enable is its registers' present load condition, formed in the current cycle.
       An enable that must be registered, the SRAM wrappers' read-issued flag, is formed a cycle
       ahead from the read that loads the data.
     - bench ``test=acq`` and ``test=workload`` on the RTL, which pass; the netlists of release
       1.5 have not been simulated, since its layout is not built
