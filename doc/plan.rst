Columbine-DCR plan
==================

Columbine-DCR is the QZSS L1S disaster-report wake decoder of a handheld GNSS receiver. It takes 3-bit
zero-IF I/Q samples from the RF front end, acquires a QZS satellite from a 2 ms snapshot, tracks up
to four satellites, decodes the rate 1/2 convolutional code, frames the 250-bit L1S messages, queues
DC Reports (message types 43 and 44) and raises ``wake_irq`` when a report names a subscribed region.
It is one flat block, ``columbine_dcr``, in sky130hd at 78 MHz, with seven SRAM macros. This document
is the specification. The ports, registers and reset rules are in the interface document, and every
rule there is part of the specification.

Data flow
---------

Samples are captured on both edges of ``FE_CLK``, cross into ``core_clk`` through a Gray-pointer
FIFO and are decimated by 16 to 2.046 Msps. The decimated stream feeds the snapshot memory and the
four tracking channels. An acquisition replays the 4,092-sample snapshot once a pass through a bank
of ``NUM_CORRELATORS`` code-phase correlators, squares their 1 ms dumps into the power map and keeps
the largest entry. A tracking channel wipes off carrier and code from the live stream and dumps early,
prompt and late sums every millisecond into a shared loop filter. The prompt sums of one channel form
soft symbols, which the Viterbi decoder turns into bits. The framer finds CRC-checked messages, the
matcher compares DC Reports with the region table, and the queue keeps them for software.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Job
   * - ``fe_capture``, ``fe_fifo``
     - ``u_fe_capture``, ``u_fe_fifo``
     - fe_clk, core_clk
     - DDR capture, eight-entry FIFO of 6-bit samples
   * - ``fe_decimator``
     - ``u_fe_decimator``
     - core_clk
     - 16:1 decimation, requantization, sample counter
   * - ``snapshot_ctrl``
     - ``u_snapshot``
     - core_clk
     - snapshot capture, five samples a word, replay one sample a cycle
   * - ``acq_ctrl``
     - ``u_acq``
     - core_clk
     - bin and pass sequencing, carrier wipe-off, code generators, code delay line, broadcast
   * - ``corr_bank``, ``correlator``
     - ``u_corr_bank``
     - core_clk, gated
     - the correlators, their dumps and the dump chain
   * - ``power_unit``
     - ``u_power``
     - core_clk
     - squaring, map read-add-write, peak search
   * - ``trk_channel``
     - ``u_trk0`` to ``u_trk3``
     - core_clk, gated each
     - carrier and code NCOs, Gold code, early, prompt and late sums
   * - ``loop_filter``
     - ``u_loop_filter``
     - core_clk
     - carrier and code loop updates for all channels
   * - ``symbol_select``
     - ``u_symbol_select``
     - core_clk
     - symbol edge search, soft symbols, injection FIFO
   * - ``viterbi_acs``, ``viterbi_traceback``
     - ``u_viterbi_acs``, ``u_viterbi_traceback``
     - core_clk
     - branch pairing, add-compare-select, survivor history, traceback
   * - ``frame_sync``, ``msg_queue``, ``region_match``
     - ``u_frame_sync``, ``u_msg_queue``, ``u_region_match``
     - core_clk
     - preamble and CRC-24Q, queue, region matching and ``WAKE``
   * - ``axi_slave``, ``reg_bank``, ``mem_window``
     - ``u_axi_slave``, ``u_reg_bank``, ``u_mem_window``
     - axi_clk, core_clk
     - AXI4-Lite slave, configuration registers, core registers and memory window

Number formats
--------------

A 3-bit sample or symbol code ``c`` stands for the value ``2c - 7``. Arithmetic is two's complement.
``sh(x, k)`` for a signed 5-bit ``k`` is ``x`` shifted left by ``k`` when ``k`` is 0 or more, and
shifted right arithmetically (rounding toward minus infinity) by ``-k`` otherwise. Carrier phase
tables, used by acquisition and tracking alike, are indexed by the top three bits ``j`` of a phase
accumulator:

.. list-table::
   :header-rows: 1

   * - j
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - C(j)
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - S(j)
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

They are twice the cosine and sine of ``(j + 1/2) pi/4``, rounded. Wiping a sample ``(I, Q)`` gives
``WI = I C(j) + Q S(j)`` and ``WQ = Q C(j) - I S(j)``, each within plus or minus 21.

Front end
---------

The capture flops take I on the rising edge and Q on the falling edge of ``FE_CLK``, and each
``{I, Q}`` pair of one cycle is written into the FIFO at the next rising edge. The FIFO has eight
entries with Gray-coded pointers, each passed through a two-flop synchronizer. The core side reads at
most one sample a cycle. Since ``core_clk`` is more than twice ``FE_CLK``, the FIFO never fills.

The decimator sums groups of 16 samples, ``SI`` and ``SQ`` in the range -112 to 112. Each sum is
requantized with threshold ``T`` (``REQUANT_THRESHOLD``): with ``a = |S|``, the level is 3 if
``a >= 3T``, 2 if ``a >= 2T``, 1 if ``a >= T`` and 0 otherwise, and the code is ``4 + level`` for
``S >= 0`` and ``3 - level`` otherwise. The k-th decimated sample after ``FE_ENABLE`` rises carries
the count ``k mod 2046``, counting the first as 0, and ``SAMPLE_COUNT`` shows the count of the next
sample. ``SAMPLE_COUNT`` holds while ``FE_ENABLE`` is 0, and a core reset restarts the group and the
count as a rise of ``FE_ENABLE`` does.

Snapshot
--------

A snapshot capture writes the next 4,092 decimated samples after ``SNAP_START``, so 2 ms of signal.
``SNAP_T0`` takes the count of the first. Sample ``n`` goes to word ``floor(n/5)``, slot
``s = n mod 5``, with its I code in bits ``6s+5`` to ``6s+3`` and its Q code in bits ``6s+2`` to
``6s``. Bits 31 and 30 are zero, as are the unused slots 2 to 4 of word 818. Words 0 to 511 are in
``u_snap0`` and 512 to 818 in ``u_snap1``. Software can load the same layout through the window.

``SNAP_DONE`` is set when the last word has been written. A capture that sees ``FE_ENABLE`` low or
the front end in reset ends at once with ``SNAP_ERROR``, and the words already written stay. A capture
may run during a search, since its writes use cycles that the replay leaves free, but the search then
correlates a mix of old and new samples.

Acquisition
-----------

The code is the 1,023-chip Gold code of the L1 C/A form. G1 and G2 are ten-stage shift registers.
G1 starts at all ones with feedback from stages 3 and 10, and G2 starts at ``ACQ_CODE`` (or
``CH_CODE``), bit ``i`` holding stage ``i + 1``, with feedback from stages 2, 3, 6, 8, 9 and 10. At
each step every stage moves one place up and stage 1 takes the feedback. Chip ``m`` (m = 0 to 1022)
is stage 10 of G1 exclusive-or stage 10 of G2 after ``m`` steps. A chip of 0 stands for +1 and a
chip of 1 for -1.

A search covers ``B = max(BIN_COUNT, 1)`` Doppler bins. Bin ``i`` uses the 24-bit carrier word
``f = ACQ_DOPPLER_START + i ACQ_DOPPLER_STEP`` (modulo 2^24), and sample ``n`` of the snapshot is
wiped with ``j`` taken from bits 23 to 21 of ``(n f) mod 2^24``. A bin takes
``P = ceil(2046 / NUM_CORRELATORS)`` passes, and pass ``p`` tests the half-chip code phases
``phi = p NUM_CORRELATORS + k`` for ``k = 0`` to ``NUM_CORRELATORS - 1``. The replica for phase
``phi`` at sample ``n`` is chip ``floor(((n - phi) mod 2046) / 2)``.

For dump ``h`` (0 for samples 0 to 2045, 1 for 2046 to 4091), correlator ``k`` forms
``AI = sum WI r`` and ``AQ = sum WQ r`` over the dump's samples, with ``r`` the replica's sign. Each
fits in 17 bits. The power unit forms ``P_h = rnd(AI^2 + AQ^2)``, where ``rnd`` adds
``2^(s-1)`` and shifts right by ``s = POWER_SHIFT``, or does nothing when ``s`` is 0. The map entry is
``M(phi) = min(65535, min(65535, P_0) + P_1)``. Without the shift, noise alone
gives ``AI^2 + AQ^2`` of the order of 10^5 and would saturate most entries. Phases of 2,046
and above, which the last pass reaches, are neither written nor searched. Entry ``phi`` is in power map
word ``floor(phi/2)``, bits 15 to 0 for even ``phi`` and 31 to 16 for odd. Words 0 to 511 are in
``u_pmap0`` and 512 to 1022 in ``u_pmap1``. The map holds the last bin of a search.

The peak is the first entry, in order of bin and then phase, that is larger than every entry before
it. ``ACQ_START`` clears ``PEAK_POWER``, ``PEAK_PHASE`` and ``PEAK_BIN`` to zero, and an entry
replaces the peak only when it is strictly larger.

The replay reads one snapshot word every five cycles and puts out one sample a cycle. The wiped
sample passes two register stages to the correlators, with one register copy for each group of 16.
The code reaches correlator ``k`` through a delay line of half-chip taps. During a pass a second
generator fills a shadow line with the first ``NUM_CORRELATORS`` values of the next pass, and the
lines and generator states swap in one cycle at the pass boundary. At samples 2,046 and 4,092 every
correlator copies its sums into its dump register and clears them. The dump registers form a chain
that shifts one correlator every two cycles into the power unit, in increasing phase order, during the
next millisecond. The power unit pairs the two phases of a word and does one read-add-write a word in at
most four cycles (read, registered data, add and saturate, write). No word is read again while its
write is in flight. The search ends after the last bin's final writes and peak update, sets
``ACQ_DONE`` and clears ``ACQ_BUSY``.

A pass takes 4,092 cycles of samples plus its pipeline overhead of at most 88 cycles, so at most
4,180 cycles, and 22 passes make a bin at ``NUM_CORRELATORS = 96`` (91,960 cycles, 1.18 ms). Before
the first pass of a search the main line is preloaded, which takes at most 1,200 cycles.
A pass starts when its replay is requested, and the replay of the next pass follows the last word
read without a break, so passes start 4,095 cycles apart. ``ACQ_PASS_CYCLES`` is the longest time from
the start of a pass to the start of the next or, for the last pass, to its final dump. The power unit
needs ``2 NUM_CORRELATORS`` cycles for a dump, well inside a millisecond, so the search ends about
that long after the final dump.

Whether another pass follows is decided when the replay of a pass reaches sample 4,080. If
``ACQ_ENABLE`` is 0 then and the pass is not the last of the search, the pass still completes with
its map writes and peak update, ``ACQ_BUSY`` clears and ``ACQ_DONE`` stays clear. If it is 0 during the preload, the search ends at
once. ``ACQ_DOPPLER_START`` is read at ``ACQ_START``, while ``ACQ_CODE``, ``ACQ_DOPPLER_STEP``,
``BIN_COUNT`` and ``POWER_SHIFT`` are read as the search runs and must not change during it.

Tracking
--------

``CH_START`` arms a channel with its ``CH_CODE``, ``CH_CARRIER``, ``CH_CODE_RATE`` and ``CH_START``
registers, which it copies at once, and stops the channel if it is running. The armed channel starts
at the first decimated sample whose count equals ``START_COUNT`` while its ``TRK_ENABLE`` bit is 1,
with its 32-bit carrier phase at 0, its code phase at chip 0 with a 32-bit fraction of 0, its sums and
``CH_EPOCHS`` at 0, its carrier word ``F`` and integrator at ``CH_CARRIER``, and its code word ``R``
and integrator at ``CH_CODE_RATE``.

A running channel whose ``TRK_ENABLE`` bit is 0 stops at its next decimated sample and stays stopped
until ``CH_START`` arms it again.

Software links acquisition to tracking with the sample count. A peak at phase ``phi`` in a snapshot
taken from count ``SNAP_T0`` puts code chip 0 at the sample of count ``(SNAP_T0 + phi) mod 2046``, so
that value is the channel's ``START_COUNT``.

For each sample the channel wipes the carrier with ``j`` from bits 31 to 29 of its carrier phase.
With chip index ``m`` and fraction ``u`` of the code phase, the prompt chip is ``m``. When ``u`` is
2^31 or more, early is chip ``m + 1`` and late is chip ``m``; otherwise early is chip ``m`` and late is
chip ``m - 1`` (indices modulo 1,023). The six sums ``EI, EQ, PI, PQ, LI, LQ`` add ``WI`` and ``WQ``
times each chip's sign and wrap at 18 bits as two's complement numbers. The carrier phase then
advances by ``F`` (modulo 2^32) and the code phase by ``R``, which is unsigned, so the code phase
gains ``R / 2^32`` chips a sample. When the chip index reaches 1,023 it drops by 1,023, the sample
just added ends the epoch, the six sums are dumped into the channel's registers and cleared, and
``CH_EPOCHS`` advances.

After each dump of a channel whose ``LOOP_ENABLE`` bit is 1, the loop filter computes

- ``dc = PI >= 0 ? PQ : -PQ``
- ``dd = (|EI| + |EQ|) - (|LI| + |LQ|)``
- carrier integrator ``+= sh(dc, CARRIER_INT)``, then ``F = integrator + sh(dc, CARRIER_PROP)``
- code integrator ``+= sh(dd, CODE_INT)``, then ``R = integrator + sh(dd, CODE_PROP)``

all modulo 2^32, and the new words act from the next sample. A channel works each sample in a burst of
12 gated cycles, adds its words to the phases in the fifth to eighth of them and dumps 13 cycles after
the sample. Its clock gate opens only for these bursts and for the cycle of ``CH_START``, and the
words, which the loop filter writes, are on the free-running clock. The loop filter serves pending
channels in order of index, one every four cycles, and writes the words of the last of four channels
21 cycles after their dumps, so all four are in place before the next decimated sample, at least 37
cycles after the last, reaches its fifth cycle.

Symbols
-------

The symbol selector takes the prompt in-phase sums ``x_e`` (``PI``) of channel ``DEC_CHANNEL``,
where ``e`` is the channel's epoch index (0 for its first dump). The sign of a sum is its sign bit, so
0 counts as positive. ``DEC_RESTART`` clears the mean, both change counters and ``SYMBOL_PARITY``,
and ``x_(e-1)`` is known only for a dump that follows another since ``DEC_RESTART``. For each dump,
in this order:

1. If ``e`` is not the first epoch since ``DEC_RESTART`` and the sign of ``x_e`` differs from that
   of ``x_(e-1)``, the even or odd change counter, by the parity of ``e``, advances.
2. The mean ``m`` (18 bits, 0 after ``DEC_RESTART``) becomes ``m + ((|x_e| - m) >> 4)``, shifted
   arithmetically.
3. If ``e`` has the other parity than ``SYMBOL_PARITY`` and ``x_(e-1)`` is known, the symbol
   ``s = x_(e-1) + x_e`` is put out. With ``a = |s|``, its level is 3 if ``a >= m + (m >> 1)``, 2 if
   ``a >= m``, 1 if ``a >= m >> 1`` and 0 otherwise, and its code is ``4 + level`` for ``s >= 0`` and
   ``3 - level`` otherwise.
4. After every 100th epoch (``(e + 1) mod 100 = 0``), ``SYMBOL_PARITY`` becomes 1 if the odd counter
   exceeds the even one and 0 otherwise, and both counters clear.

A symbol spans two 1 ms epochs, and a data edge can fall only where a symbol starts, so the parity
that sees more sign changes is the symbol's first epoch. With ``DEC_INJECT`` set, symbols come from the
``INJECT`` FIFO instead. Either way they are 3-bit codes. The steps run on every dump of the selected
channel whatever ``DEC_ENABLE`` holds. While ``DEC_ENABLE`` is 0 the channel's symbols are dropped and
injected ones wait in the FIFO. A channel symbol waits in a one-entry register until the decoder takes
it.

Viterbi decoder
---------------

The code is the rate 1/2, constraint length 7 convolutional code with generators 171 and 133 octal,
as in Fundamentals of GPS Receivers, section 12.3.2.1, Table 12.12 and Fig. 12.5. The encoder
register holds ``u_n`` in bit 6 down to ``u_(n-6)`` in bit 0. The first symbol of a branch is the
parity of the register masked with 171 octal, the second with 133 octal. The state is the six previous
inputs, ``u_(n-1)`` in bit 5.

Symbols are paired into branches ``(a, b)``. A flip counter counts arriving symbols and is cleared by
a CRC pass and by ``DEC_RESTART``. When it reaches ``FLIP_SYMBOLS`` it clears, ``BRANCH_OFFSET`` and
``FLIPS`` change, and the pairing moves by one symbol: a held first half is dropped and the arriving
symbol becomes the first half, or, with no held half, the arriving symbol is dropped. The move applies
to the symbol that brings the counter to ``FLIP_SYMBOLS``. The decoder finishes a symbol's branch,
traceback and framer check before it takes the next symbol, so a CRC pass clears the counter before
the next symbol counts. It takes no symbol in the four cycles after it puts out a bit, and the framer
signals a CRC pass within three cycles of the bit that completes the message. ``DEC_RESTART`` clears
``BRANCH_OFFSET`` and the held half. The default of
2,000 symbols is 4 s, which covers a partial message, a whole message of 1 s and the longest traceback
that the survivor memory allows, so a correct offset is never flipped away before its first CRC can
pass.

The branch metric of a branch with expected bits ``(g1, g2)`` is ``d(a, g1) + d(b, g2)``, where
``d(c, 0) = 7 - c`` and ``d(c, 1) = c``, so at most 14. The path metrics are 8 bits and wrap. For next
state ``t`` with input ``u = t >> 5``, the candidates are ``s_x = ((t & 31) << 1) | x`` for x = 0
and 1. The add-compare-select takes ``x = 1`` only when ``(m_0 - m_1) mod 256`` is between 1 and
127, where ``m_x`` is the path metric of ``s_x`` plus the branch metric of that transition, so a tie
takes ``x = 0``. Every path metric starts at 0 after ``DEC_RESTART``. The spread of the path metrics
stays at most 6 x 14 = 84, under 128, so the modulo comparison always picks the smaller metric.

One butterfly, the two next states ``i`` and ``i + 32`` from the pair of states ``2i`` and ``2i + 1``,
is computed in one cycle. The 64 metrics sit in a ring of registers that rotates one slot a cycle, and
at step ``n`` the metric of state ``t`` is in slot ``t`` rotated left by ``n mod 6`` bits. A butterfly
reads the slot at the head and the slot ``2^(n mod 6)`` behind it and writes its two results back in
their place, which puts every state in its slot for the next step. A step therefore takes one turn of
64 cycles, with a butterfly in the 32 cycles that bring a pair to the head, and a second turn finds the
best state. With the traceback a branch takes under 400 cycles, against about 156,000 between branches
from a channel. After ``DEC_RESTART`` the metrics clear in one turn, in which no symbol is taken.

Steps are numbered from 0 at ``DEC_RESTART``. Step ``n`` writes its 64 decision bits to survivor
word ``2 (n mod 256)`` (states 0 to 31) and the next word (states 32 to 63), the bit of state ``t``
in bit ``t mod 32``. After step ``n``, once ``n >= D`` with
``D = min(max(TRACEBACK_DEPTH, 35), 200)``, the traceback starts at the state with the smallest path
metric (the lowest such state, by the same modulo comparison), and ``D`` times takes its decision bit
``x`` at the step and moves to ``((state & 31) << 1) | x`` at the step before. The decoded bit of step
``n - D`` is bit 5 of the state reached. The depth of at least 35 steps is the five constraint lengths
of Fundamentals of GPS Receivers, section 12.4.4.

Framing
-------

The framer keeps the last 250 decoded bits, ``w_0`` the oldest, and checks them after each new bit
once 250 bits have arrived since ``DEC_RESTART``. It tries the bits as received and then inverted. A
message is found when bits 0 to 7 are one of the preambles 0x53, 0x9A and 0xC6 (bit 0 most
significant) and the CRC-24Q of bits 0 to 225 equals bits 226 to 249. CRC-24Q has the generator
0x1864CFB, an initial value of 0, no reflection and no final inversion. The framer keeps the CRC of
its window up to date with each new bit, so every check takes one cycle. A found message advances
``CRC_PASSES``, sets ``CRC_PASS``, updates ``LAST_MESSAGE`` and clears the flip counter. The message
type is bits 8 to 13. While a message of type 43 or 44 is matched and queued, the framer holds its
window for the matcher and the queue, which correct the polarity as they read it. Decoded bits that
arrive meanwhile wait in a 16-bit buffer and are then taken one every other cycle, so no window goes
unchecked. The decoder puts out at most one bit every 32 cycles and a report holds the window for
under 270 cycles, so the buffer never fills. Bits still waiting when ``DEC_RESTART`` arrives are
discarded.

The matcher reads the 256 region table entries in turn and compares each with the held window, as the
interface document defines. A field holds when its bits, read as an unsigned number, equal all 16 bits
of ``VALUE``, so ``VALUE`` bits above the field's width must be 0. The report is written into the
queue while the matcher runs, and ``WAKE`` is set, if the report matched, once the matcher has
finished and the report's last word is written or its drop counted. Queue slot
``h`` holds its report in ``u_msgq`` words ``8h`` to ``8h + 7``, and ``HEAD`` is the slot of the
oldest report. Every ``QUEUE_DATA`` read of a non-empty queue sets ``LOCKED``, the first after reset
included, and a pop restarts the reads at word 0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - 12.820 ns
     - 0.4 / 0.05 ns
     - func
   * - ``axi_clk``
     - ``axi_clk``
     - 25.640 ns
     - 0.8 / 0.05 ns
     - func
   * - ``fe_clk``
     - ``FE_CLK``
     - 30.547 ns
     - 0.6 / 0.05 ns
     - func
   * - ``scan_clk``
     - ``scan_clk``
     - 40.0 ns
     - 0.4 / 0.05 ns
     - shift

``axi_clk`` is the chip's divide-by-two of ``core_clk``, so it enters on its own port with exactly
twice the period and the two are timed together both ways, with 12.82 ns for the worst edge pair.
Configuration registers in ``axi_clk`` are levels that core logic reads directly. Every request from
the bus side to the core is a level held until the core acknowledges it, and the core acts on it in
the one cycle in which it sees the request without its own acknowledgement, so an ``axi_clk``
register that is seen at two ``core_clk`` edges acts once. Every core signal that the bus side reads
is a level that holds for at least two ``core_clk`` cycles. ``fe_clk`` meets the other clocks only in
the FIFO and the reset synchronizers, which are bounded by ``set_max_delay -ignore_clock_latency`` of
12.8 ns with ``set_false_path -hold``. Each functional clock passes a clock mux at its root that takes
``scan_clk`` in ``test_mode``.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are synchronized on assertion and on release by two plain flops in
their own domain, so every register of the two related domains clears just after an edge of its own
clock, and the other domain never samples a register in mid-clear. The core reset request then passes
four more ``core_clk`` stages before core logic enters reset, and the bus side reads the request
directly, which gives the slave at least one ``axi_clk`` edge to take its ready outputs low. The bus
side reads the core logic reset and the core reads the bus logic reset as ordinary timed signals,
since the clocks are related. ``fe_rst_n`` asserts asynchronously and releases through a synchronizer
in ``fe_clk``. The FIFO's write side is held in reset while the core is in reset, through a
synchronizer in ``fe_clk``, and its read side while the front end is in reset, through one in
``core_clk``. The ``core_clk`` copy is two plain flops, so the read side and the ``fe_in_reset``
level that ends a snapshot capture change only on ``core_clk`` edges. The ``fe_clk`` copy takes the
core logic reset and asserts at once, since ``FE_CLK`` may be stopped. In ``test_mode`` every
synchronized reset is bypassed by its port.

Because every request from the bus to the core is a handshake of levels, a reset of either domain
alone leaves no stale event behind. A bus reset withdraws the request, and the core drops its
acknowledgement. A core reset drops the acknowledgement, and the bus side, which sees the core reset
before core logic enters it, answers its request with ``SLVERR`` and withdraws it.

Size
----

``NUM_CORRELATORS`` is 64, the smallest value that the requirements accept. The planned size is that
of run ``route-2`` at this value: 55,418 standard cells in its synthesized netlist and 63,573 placed,
taps, fill and decap aside. Of the placed cells 59,217 are logic cells and 4,356 are antenna diodes.
The requirements estimated 37,000 placed cells. The table was printed by ``scripts/cell_count.tcl``
from the run's synthesized netlist, which keeps one module for each unit instance, and its final
database::

   NETLIST=1_2_yosys.v ODB=6_final.odb openroad -exit scripts/cell_count.tcl

Each module is counted over all its instances, without its submodules. The SRAM macros are not
counted, flops are those of the netlist before scan replacement, and the share is of the synthesized
cells.

=====================  ================================================  ======  ======  ======  ======
Module                 Instances                                         Cells   Flops   Share   Placed
=====================  ================================================  ======  ======  ======  ======
``correlator``         ``u_corr_bank.group[*].lane[*].u_correlator``     22,784   4,480   41.1%  22,157
``trk_channel``        ``u_trk*``                                         7,694   1,828   13.9%   7,837
``mem_window``         ``u_mem_window``                                   4,387      88    7.9%   4,538
``loop_filter``        ``u_loop_filter``                                  3,180     474    5.7%   3,216
``power_unit``         ``u_power``                                        2,847     386    5.1%   2,847
``reg_bank``           ``u_reg_bank``                                     2,724     476    4.9%   2,764
``acq_ctrl``           ``u_acq``                                          2,404     501    4.3%   2,418
``viterbi_acs``        ``u_viterbi_acs``                                  1,962     679    3.5%   2,067
``region_match``       ``u_region_match``                                 1,471      79    2.7%   1,421
``msg_queue``          ``u_msg_queue``                                    1,065     144    1.9%   1,049
``frame_sync``         ``u_frame_sync``                                     858     354    1.5%     906
``snapshot_ctrl``      ``u_snapshot``                                       810     169    1.5%     804
``viterbi_traceback``  ``u_viterbi_traceback``                              754     129    1.4%     746
``symbol_select``      ``u_symbol_select``                                  707     128    1.3%     730
``fe_decimator``       ``u_fe_decimator``                                   643      90    1.2%     665
``axi_slave``          ``u_axi_slave``                                      454     113    0.8%     669
``fe_fifo``            ``u_fe_fifo``                                        274      70    0.5%     283
``sram_512x32``        ``u_msgq``, ``u_pmap*``, ``u_snap*``, ``u_surv``     216     192    0.4%   1,018
``corr_bank``          ``u_corr_bank``                                       61      60    0.1%     266
``sram_256x32``        ``u_region``                                          36      32    0.1%     286
``columbine_dcr``      top level                                             14       0    0.0%   2,436
smaller modules                                                              73      36    0.1%      94
antenna diodes                                                                                    4,356
total                                                                    55,418  10,508  100.0%  63,573
=====================  ================================================  ======  ======  ======  ======

The smaller modules, with their instances, are ``clock_gate`` (8), ``clock_mux`` (3), ``fe_capture``
(1), ``reset_delay`` (1), ``reset_sync`` (3), ``reset_sync_async`` (2), ``sync_2ff`` (2).

The table is release 1.4's. Release 1.5's RTL has 42 ``clock_gate`` instances in place of 8 and
synthesizes to 55,052 cells and 2,354,102 um2 with the SRAMs, against 55,501 cells and 2,375,613 um2
for release 1.4's RTL in ``route-10``, because the correlators' chain flops lose their load
multiplexers to the new gates. With the 112 gates first built it gave 55,446 cells and
2,354,138 um2.

A correlator has 356 cells, 70 of them flops, so the bank with its four clock gates has 22,849 cells
and the rest of the design 32,569. Within the estimate, the rest leaves room for 12 correlators before
placement adds a cell, so no accepted count can meet it. Placement adds 3,799 logic cells. The top
level gains 2,422 (clock tree, port and repair buffers, hold delays, lockup latches) and the SRAM
wrappers 1,052 (pin drivers, buffers, tie cells), while the correlators lose 627, because global
placement removes the buffers of synthesis and repair puts back only those that the loads need.

The first synthesis is reproduced exactly, with 47,604 cells flattened and 48,126 with hierarchy at
96 correlators, the seven SRAMs included, by yosys's generic script (``synth``, ``dfflibmap``,
``abc`` with the typical Liberty) on the RTL of commit 50d3ff0. Flattened at 64 correlators, the same
script gives 39,131 standard cells, 16,287 fewer than the flow. Measured one change at a time at 64,
the RTL changes up to the freeze remove 257 cells, the flow's synthesis script adds 13,850, nearly all
of them from its ABC script (``ABC_AREA=1``, with buffering and sizing against a 6.6 ns target), its
Kogge-Stone adders add 562, and the kept hierarchy adds 2,132, since ABC then maps each module on
its own. The ABC script maps to small cells, mostly nand2, inv and o21ai, where the generic
script uses mux2, a21oi and xnor2, so it raises the cell count by 36% and the cell area by only 4.4%.
Over all four changes the cell area at the typical corner grows from 435,395 to 477,364 um2, by 9.6%,
against 41.6% for the count. Counts also move when unrelated RTL changes. The flow's synthesis of
commit bbb6566, in which only the tracking channels' digit ring changed, gives 55,483 cells, and units
with unchanged RTL move by up to 3%. The run record Cell count against the plan gives the commands
and each step's figures.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Place
     - West to east
     - Orientation
   * - north row, flush with the north core edge
     - keep-out, ``u_snap0``, ``u_snap1``, ``u_surv``
     - pins face south
   * - south row, flush with the south core edge
     - ``u_pmap0``, ``u_pmap1``, ``u_msgq``
     - pins face north
   * - east core edge, 60 um above the south row
     - ``u_region``
     - pins face north

The die is 2,977.12 by 1,932 um (1.54:1). After scan replacement the standard cells and taps take
622,100 um2, and with the seven SRAMs' 1,897,900 um2 they fill 46.0% of the 5,561,200 um2 core less
the 78,500 um2 of the keep-out inside it. The top edges of the core and of the south row, at 1,912.16
and 435.58 um, lie 0.86 and 0.88 um above multiples of the 6.9 um global-routing cell.

The 300 by 300 um keep-out at the northwest corner holds the RF synthesizer PLL and is blocked for
cells, for routing on met1 to met5 and for straps. Macros stand 60 um apart and 60 um from the
keep-out. The front end sits in the pocket south of the keep-out with its pins on the west edge. The
correlator bank lies between the snapshot and power-map macros, the tracking channels and loop filter
east of it, the decoder below ``u_surv``, and the framer, queue and matcher between ``u_msgq`` and
``u_region``. The AXI slave is at the east edge between ``u_region`` and ``u_surv``, with the AXI
pins on the east edge above ``u_region``. The other pins are on the south edge, with ``core_clk`` and
``axi_clk`` in the channel nearest the middle and ``fe_rst_n`` westernmost.

Workload power
--------------

Power is judged on the bench's workload run (``test=workload``), simulated on the final netlist with
extracted parasitics at tt, ``core_clk`` at 12.82 ns. The block must draw at most 100 mW there.
Release 1.4 drew 119.6 mW, of which the sign-off counted 46.0 mW in the seven SRAMs: 4.5 mW each for
the array, and the internal power of clk0 from the macro Liberty, 13.8 pJ at each edge of a 2 KB macro
and 9.6 pJ on the 1 KB one, whether the port is selected or not. A macro clocked in every cycle
therefore costs 2.15 mW more (1.50 mW for ``u_region``). A scan flop's clock pin takes 0.046 pJ a
cycle at tt, 3.6 uW at 78 MHz, before its share of the tree.

The cut comes from clock gates. Each is a ``clock_gate`` instance with ``scan_en`` as its test enable,
placed at its registers. Its enable is the condition under which those registers load, formed in the
current cycle from the current cycle's values, so a gated register takes exactly the values it took
before. Where a gate serves several register groups, the enable is the union of their load
conditions and each group keeps its own load condition behind the gate. Where a gate serves one
group, the gate alone picks the edges at which it loads (the correlators' dump and chain registers,
the peak registers, the window's read data and the shadow line). Gated
registers keep their resets, and a gate in front of registers with resets also opens while the core
reset is asserted, so that a simulation that starts in reset resets them. The correlator bank's four
group gates and each channel's burst gate stay as they were.

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers
     - Enable
     - Clock in
   * - one in each SRAM wrapper
     - the macro's clk0
     - the wrapper's chip select
     - ``core_clk``
   * - one in each SRAM wrapper
     - the 32-bit read data register
     - a read issued at the previous edge
     - ``core_clk``
   * - one in each correlator group, beside the group gate
     - the 544 dump and chain flops of its 16 correlators
     - the bank enable, and the group's dump or shift
     - ``core_clk``
   * - one in ``u_viterbi_traceback``
     - every register of the unit but the depth clamp
     - a state other than idle, a step offered or a restart
     - ``core_clk``
   * - one in ``u_frame_sync``
     - the 250-bit window, CRC, counters and pending flags
     - a bit shifted, a restart, a push, a CRC pass or a preamble found
     - ``core_clk``
   * - three in ``u_power``
     - datapath; map word and address; peak power, phase and bin
     - busy; dump start or a map read or write; a search start or a pair larger than the peak
     - ``core_clk``
   * - six in ``u_acq``
     - shadow generator; shadow line in four groups of 16; bin and pass counters
     - their load conditions
     - ``core_clk``
   * - one each in ``u_snapshot``, ``u_msg_queue``, ``u_region_match``, ``u_mem_window``
     - capture registers; queue write data, address and counts; match stages; window read data
     - their load conditions
     - ``core_clk``
   * - one in ``u_reg_bank``
     - the configuration words
     - a register write
     - ``axi_clk``

An SRAM's clock stops in every cycle without an access. The macro takes its inputs at the rising edge
and reads or writes at the falling edge, so a stopped clock leaves dout as the last read left it.
The wrapper's read data register loads at the edge after a read, under a flag registered at the
read's own edge, which is the one enable formed a cycle ahead. Every user of a wrapper's read data
takes it in the cycle after the read, so holding it longer changes nothing that a user sees.

The trunk keeps a branch from the clock mux only for the gates of release 1.4, the bank's four group
gates and the four tracking burst gates, whose trees are the deepest. Every other gate on the mux
with 97 sinks or more, the framer's (349) and the power datapath's (248) among them, takes a
branch from its quarter's feed, as a tap does, so no new gate hangs on the mux. Every other gate,
every gate below another gate and every SRAM gate leaves the tree builder and then joins the tap or
gate tree that serves its registers, as many stages above the leaves as it puts there, since a gate
hung on a tap as a leaf sink adds a stage and a gate on the mux loads the net that every sink
passes. Costed at ss before the tree was built (``make clock-estimate``), each gated path came out
0.15 to 0.37 ns earlier than the plain register beside it. The built tree did not bear that out for
every gate: the kit's strongest gate, an sdlclkp_4, takes 0.4 to 0.8 ns at ss where the clkbuf_16
that it stands for takes 0.3 to 0.6 ns, and the paths that are already the deepest set the balance
target for every sink. The clock-gating setup checks are met at ss on placement estimates.

Four kinds of gate were therefore taken back after the tree trials (runs/clock_tree_release_1_5.rst),
since each sat on a path that set the tree's balance target: the tracking channels' word gates, a gate
below a tap at the east end where release 1.4's latest registers already were; the channels' dump
gates, nested on the burst gates, whose trees are the deepest in the design; and the loop filter's and
the add-compare-select unit's gates, whose three-level trees hung on feed branches. Without them those
units are clocked as in release 1.4. Their estimate was 5.51 mW of the 32.3 mW. The correlators' dump
gates, first one a correlator on the group tree's root net, became one a group on the free clock,
enabled by the bank enable and the group's dump or shift, which passes the same edges. It hangs on its
group gate's branch, so it takes no branch through the channel and its tree starts at the group
tree's height, where one a correlator loaded the group's root with 16 more pins and added a gate
stage to the dump registers.

The estimate of each gate (``make power-estimate``) takes the release 1.4 RTL's workload duties of
the load conditions, bound into the bench by probes (``make power-duty-base``), and the tt Liberty's
clock-pin energies. It charges each gate its own clock pin, 10 fF of input wire in every cycle and
10 fF of enable net twice for each open edge. It counts no clock-tree buffer below a gate, so the
tree's share comes on top. The 104 gates first built save 32.3 mW against the 19.6 mW needed: 13.9 mW from
the SRAM clocks, 0.7 mW from their read data registers, 6.7 mW from the correlator dumps, 1.5 mW
from the channels and 9.5 mW from the other units. The 34 new gates that stay save 26.9 mW in the same
estimate, with nothing from the channels, 5.4 mW from the other units, and 0.16 mW more from the
correlator dumps for the 60 gates fewer.

Power grid
----------

met1 rails carry the cells. Vertical met4 and horizontal met5 straps form the grid, and the met5
straps, on the chip grid's layer, are the block's supply pins. Macros are joined by met5 straps over
their met4 pins. Signal and clock routing stay on met1 to met4. The static drop must stay within 3% of
the supply on each rail with every SRAM drawing 2.5 mA.

Clock trees and scan
--------------------

``core_clk`` is rooted in the south channel nearest the middle and reaches every register and SRAM
clock pin within 3.5 ns, with at most 0.6 ns of skew. ``axi_clk``'s mean insertion is within 0.1 ns
of ``core_clk``'s. Insertion is each sink's late clock arrival at ss with the 5% derate, on
parasitics extracted with the kit's via resistances, and skew is the spread of those arrivals over
every ``core_clk`` register and SRAM clock pin, the window that the neighbouring blocks balance
against. STA's skew between a launching and a capturing register, with the early arrival at the
capture beyond their common point, is wider; timing in every mode includes it, and it is reported
for information only. The ``fe_clk`` tree serves only the front-end pocket, within 3.0 ns. The six capture
flops are clocked from one buffer right after the clock mux, outside tree balancing, and each
``FE_D`` lane has a matched delay, so that data minus clock arrival at each capture flop is within
1.0 ns at both corners and the lanes are within 0.3 ns of each other. The correlator bank has one clock
gate for each group of 16 correlators on the bank enable, each tracking channel has its own, and
``scan_en`` is every gate's test enable.

The ``core_clk`` trunk starts at a clkbuf_16 beside the clock mux in the middle south channel, and its
farthest sinks, in the front-end pocket and east of ``u_surv``, lie about 2.8 mm away in Manhattan
distance. Before the tree was built its insertion at ss was estimated at 3.4 ns: 0.6 ns for the port
buffer, the mux and the root buffer, 2.0 ns for 2.8 mm of met3 and met4 repeated by clkbuf_16 about
every 500 um (0.38 ns a stage, from the ss Liberty with the wire's load), and 0.4 ns each for a clock
gate and a leaf buffer.

The distribution from the mux down to the taps and gates runs on met3 and met4, and no net of it may
have more than 15 um of wire a pin on li1, met1 and met2 together (``make clock-layers``). Detailed
routing has added 0.16 to 0.27 ns to the long branches over their global-route estimate, so a tree
is judged before routing against 3.1 ns and 0.25 ns at ss, on global routing timed with the kit's
cut resistances (``make clock-tree-stage``). A planned path is costed stage by stage from the ss
Liberty before it is built (``make clock-estimate``).

Every flop is a scan flop, in eight chains of nearly equal length that start and end on ``core_clk``
flops. A lockup latch is placed wherever a chain passes to another clock tree or from a rising-edge to
a falling-edge flop. Each synchronizer is stitched as one unit, entered at its first stage and left
from its last.
