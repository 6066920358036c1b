Columbine-DCR interface
=======================

Columbine-DCR is seen by the chip through four groups of pins: the front-end capture port, the
AXI4-Lite slave, the wake interrupt, and the clock, reset and scan pins. This document gives what is
seen at those pins and in the registers, fully enough to verify the block from its ports. The
algorithms behind the registers are defined in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - 78 MHz core clock
   * - ``axi_clk``
     - in
     - 1
     - 
     - 39 MHz bus clock, rising edges aligned with ``core_clk``
   * - ``FE_CLK``
     - in
     - 1
     - 
     - 32.736 MHz clock forwarded by the RF front end, asynchronous to the others
   * - ``scan_clk``
     - in
     - 1
     - 
     - 25 MHz scan shift clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - bus domain reset, active low
   * - ``fe_rst_n``
     - in
     - 1
     - async
     - front-end domain reset, active low
   * - ``FE_D``
     - in
     - 3
     - ``FE_CLK``
     - I on the rising edge, Q on the falling edge
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - write byte address, bits 1 and 0 ignored
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - write address ready, 0 while bus or core logic is in reset
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte strobes, used by configuration registers and ``WINDOW_DATA``
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - write data ready, 0 while bus or core logic is in reset
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - write response valid, 0 in bus reset
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - write response ready
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - read byte address, bits 1 and 0 ignored
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - read address ready, 0 while bus or core logic is in reset
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data, 0 with ``SLVERR``
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - read data valid, 0 in bus reset
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - read data ready
   * - ``wake_irq``
     - out
     - 1
     - ``core_clk``
     - wake interrupt, active high, a register output
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: every clock is ``scan_clk`` and every reset comes from its port
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - scan chain outputs

In functional use ``test_mode`` and ``scan_en`` are held at 0. The slave has no protection levels, so
``AWPROT`` and ``ARPROT`` are not ports. The RTL ties ``scan_out`` to 0. The chains are stitched after
placement, so in the netlist each ``scan_out`` follows the last flop of its chain in every mode, and it
toggles in functional use.

Front-end samples
-----------------

Each ``FE_CLK`` cycle carries one complex sample. ``FE_D`` is sampled on the rising edge as I and on
the following falling edge as Q. A 3-bit code ``c`` (0 to 7) stands for the value ``2c - 7``, so the
eight levels are -7, -5, -3, -1, 1, 3, 5 and 7. Each lane is stable from 3.0 ns before to 3.0 ns after
every ``FE_CLK`` edge at the pins.

Samples cross into ``core_clk`` through an eight-entry FIFO. While ``FE_ENABLE`` is 1 the decimator
takes every sample and forms one decimated sample from each 16, so the decimated rate is 2.046 Msps.
The first group of 16 starts with the first sample that the core side reads after ``FE_ENABLE``
rises. While ``FE_ENABLE`` is 0, samples read from the FIFO are discarded. A front-end reset leaves
the group in progress, which goes on with the first sample written after the reset, and Clocks and
resets gives the edge of that sample.

Clocks and resets
-----------------

``core_rst_n`` and ``axi_rst_n`` must each stay asserted for at least four ``axi_clk`` cycles, with
``core_clk`` and ``axi_clk`` both running. ``fe_rst_n`` must stay asserted for at least two
``core_clk`` cycles while ``core_clk`` runs, and ``FE_CLK`` may be stopped meanwhile. The FIFO's read
side samples ``fe_rst_n`` with ``core_clk``, so a shorter pulse can reset the write side alone. Every
reset asserts and releases without any condition on the other resets.

A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``fe_rst_n``
     - Capture stops and both FIFO pointers return to zero. The core side discards nothing it has
       already read. A snapshot capture in progress ends, ``SNAP_ERROR`` is set and ``SNAP_BUSY``
       clears. No sample enters the FIFO until both of its sides are out of reset.
   * - ``core_rst_n``
     - Every engine stops, every core register (status, events, counters, queue pointers, window
       address and select) returns to its reset value and ``wake_irq`` falls. SRAM contents are kept
       but are not valid. Configuration registers keep their values. The bus side answers every
       request that was accepted and still waits on the core with ``SLVERR`` and zero read data.
   * - ``axi_rst_n``
     - Every configuration register returns to its reset value. Engines stop at their next safe
       point (below). Core status, events, counters and results are kept. A request in flight is
       abandoned without a response.

Each reset passes a synchronizer, and the core reset four more ``core_clk`` stages, so at the pins a
reset acts at the edges below. Edge n is the n-th edge of the named clock that samples the new level
of the reset pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
   * - ``core_rst_n``
     - ``awready``, ``wready`` and ``arready`` fall at the first ``axi_clk`` edge after ``core_clk``
       edge 2. Core logic is in reset from ``core_clk`` edge 6, and ``wake_irq`` falls then.
     - Core logic leaves reset at ``core_clk`` edge 6. The ready outputs rise at the first
       ``axi_clk`` edge after it (``core_clk`` edge 7 or 8). The first sample written afterwards
       takes its I at the third ``FE_CLK`` rising edge after core logic leaves reset.
   * - ``axi_rst_n``
     - Bus logic is in reset from ``axi_clk`` edge 2. The ready outputs, ``bvalid`` and ``rvalid``
       fall then, and the configuration registers take their reset values.
     - Bus logic leaves reset at ``axi_clk`` edge 2, and the ready outputs rise at edge 3.
   * - ``fe_rst_n``
     - The capture flops and the FIFO's write side are in reset at once. The FIFO's read side is in
       reset from ``core_clk`` edge 2, and a capture in progress ends at edge 3.
     - The capture flops leave reset at ``FE_CLK`` rising edge 2. The first sample written takes its
       I at rising edge 3.

The ready outputs stay low while the bus logic or the core logic is in reset, so no transfer is
accepted once core logic is in reset. A request accepted in the first cycle in which the ready
outputs are high again is served normally. A core reset also holds the FIFO's write side in reset,
which leaves it two ``FE_CLK`` rising edges after core logic does.

A request to the core that is waiting when the core reset synchronizer asserts is answered with
``SLVERR``, unless the core acknowledged it first. From that cycle the core starts no new access, so
a request answered with ``SLVERR`` has written no memory. A bus reset withdraws the request in flight.
An access that the core has already begun is finished without an answer: a window access already made
still advances ``WINDOW_ADDRESS``, a ``QUEUE_DATA`` read already passed to the queue still advances its
word, and a ``COMMAND`` write still issues its bits. A window access or an ``INJECT`` write that is
still waiting for its port or for FIFO space is dropped.

The safe points at which the engines stop after a bus reset are these:

- The decimator and the sample counter stop at once, since ``FE_ENABLE`` is 0.
- A snapshot capture ends with ``SNAP_ERROR``.
- An acquisition stops at the end of the current pass, leaves ``ACQ_DONE`` clear and keeps its
  figures.
- A tracking channel stops at its next decimated sample, since its ``TRK_ENABLE`` bit is 0.
- The decoder stops at the next symbol, since ``DEC_ENABLE`` is 0, and keeps its state until
  ``DEC_RESTART``.

AXI4-Lite slave
---------------

The slave serves one transfer at a time. ``awready`` and ``wready`` are high together while the slave
is idle and out of reset, and the write address and write data may arrive in either order. ``arready``
is high while the slave is idle, out of reset and holds neither half of a write. When a whole write and
a read address arrive in the same cycle, the write is served first and the read follows it. A read
address that arrives with only one half of a write, or before it, is served first, and the write
follows once its other half has arrived, since ``awready`` and ``wready`` stay low while a read address
waits. ``bvalid`` and ``rvalid`` stay high until ``bready`` and ``rready``. The slave accepts nothing
new until the response has been taken.

Two bus requests therefore never meet inside the block, and a read that follows a write to the same
register sees the write. A writable register returns the value written in its listed bits, ``EVENTS``
returns its bits after the clear together with any set since, and ``WINDOW_DATA`` returns the next
word, since the write has advanced ``WINDOW_ADDRESS``. Bus requests meet only the block's own engines,
and the outcome is given with each register below.

Addresses are byte addresses of 32-bit registers; bits 1 and 0 are ignored. An address that the map
does not list answers ``SLVERR`` with zero read data and changes nothing. A write to a read-only
register is ignored and answers ``OKAY``. A read of a write-only register returns zero. Configuration
registers take the bytes that ``wstrb`` selects. ``WINDOW_DATA`` passes ``wstrb`` to the memory as its
byte mask. The other core registers act on a write whatever ``wstrb`` holds.

Configuration registers are in ``axi_clk`` and answer within two ``axi_clk`` cycles. Core registers
and memories are reached through a request and an acknowledgement that are levels, not pulses: the
request is held until the core has acted on it once and acknowledged, and then withdrawn. A core
register answers within eight ``axi_clk`` cycles. ``WINDOW_DATA``, ``QUEUE_DATA`` and ``INJECT`` can
take longer, as stated with each.

Register map
------------

Configuration registers (``axi_clk``, reset by ``axi_rst_n``):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0DC2_0001
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - [0] ``FE_ENABLE``, [1] ``ACQ_ENABLE``, [2] ``DEC_ENABLE``, [3] ``DEC_INJECT`` (1: decoder
       symbols come from ``INJECT``), [5:4] ``DEC_CHANNEL``, [11:8] ``TRK_ENABLE`` (one bit a
       channel), [15:12] ``LOOP_ENABLE`` (one bit a channel)
   * - 0x008
     - ``FE_CONFIG``
     - RW
     - 0x0000_000A
     - [7:0] ``REQUANT_THRESHOLD``
   * - 0x00C
     - ``ACQ_CODE``
     - RW
     - 0x0000_03FF
     - [9:0] initial state of the acquisition code's G2 register
   * - 0x010
     - ``ACQ_DOPPLER_START``
     - RW
     - 0x0000_0000
     - [23:0] carrier word of bin 0, two's complement
   * - 0x014
     - ``ACQ_DOPPLER_STEP``
     - RW
     - 0x0000_0000
     - [23:0] carrier word step from bin to bin, two's complement
   * - 0x018
     - ``ACQ_CONFIG``
     - RW
     - 0x0000_0801
     - [7:0] ``BIN_COUNT`` (0 acts as 1), [11:8] ``POWER_SHIFT``
   * - 0x01C
     - ``DEC_CONFIG``
     - RW
     - 0x07D0_0030
     - [7:0] ``TRACEBACK_DEPTH`` (values under 35 act as 35, over 200 as 200), [31:16]
       ``FLIP_SYMBOLS`` (0 turns flipping off)
   * - 0x020
     - ``LOOP_GAINS``
     - RW
     - 0x1010_1010
     - signed 5-bit shifts: [4:0] ``CARRIER_PROP``, [12:8] ``CARRIER_INT``, [20:16] ``CODE_PROP``,
       [28:24] ``CODE_INT``
   * - 0x040 + 16c
     - ``CH_CODE`` (channel c, 0 to 3)
     - RW
     - 0x0000_03FF
     - [9:0] initial state of the channel code's G2 register
   * - 0x044 + 16c
     - ``CH_CARRIER``
     - RW
     - 0x0000_0000
     - carrier word at start, two's complement
   * - 0x048 + 16c
     - ``CH_CODE_RATE``
     - RW
     - 0x8000_0000
     - code word at start
   * - 0x04C + 16c
     - ``CH_START``
     - RW
     - 0x0000_0000
     - [10:0] ``START_COUNT``

Core registers (``core_clk``, reset by ``core_rst_n``):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x100
     - ``STATUS``
     - RO
     - [0] ``ACQ_BUSY``, [1] ``SNAP_BUSY``, [2] ``SYMBOL_PARITY``, [3] ``BRANCH_OFFSET``, [4]
       ``QUEUE_FULL``, [5] ``QUEUE_LOCKED``, [11:8] ``TRK_RUNNING``
   * - 0x104
     - ``EVENTS``
     - RW1C
     - [0] ``WAKE``, [1] ``QUEUE_LOSS``, [2] ``ACQ_DONE``, [3] ``SNAP_DONE``, [4] ``SNAP_ERROR``, [5]
       ``CRC_PASS``
   * - 0x108
     - ``COMMAND``
     - WO
     - [0] ``ACQ_START``, [1] ``SNAP_START``, [2] ``DEC_RESTART``, [3] ``QUEUE_POP``, [7:4]
       ``CH_START`` (one bit a channel)
   * - 0x10C
     - ``ACQ_PASSES``
     - RO
     - passes completed since the last ``ACQ_START``
   * - 0x110
     - ``ACQ_PASS_CYCLES``
     - RO
     - longest pass since the last ``ACQ_START``, in ``core_clk`` cycles
   * - 0x114
     - ``PEAK_POWER``
     - RO
     - [15:0] largest map entry of the search
   * - 0x118
     - ``PEAK_PHASE``
     - RO
     - [10:0] its code phase in half chips
   * - 0x11C
     - ``PEAK_BIN``
     - RO
     - [7:0] its Doppler bin
   * - 0x120
     - ``SAMPLE_COUNT``
     - RO
     - [10:0] count of the next decimated sample, modulo 2,046
   * - 0x124
     - ``SNAP_T0``
     - RO
     - [10:0] ``SAMPLE_COUNT`` of the first sample of the last captured snapshot
   * - 0x128
     - ``CRC_PASSES``
     - RO
     - messages whose CRC-24Q checked, of any type
   * - 0x12C
     - ``LAST_MESSAGE``
     - RO
     - [5:0] message type, [8] received inverted, [10:9] preamble index (0: 0x53, 1: 0x9A, 2: 0xC6)
   * - 0x130
     - ``QUEUE_STATUS``
     - RO
     - [6:0] ``COUNT``, [13:8] ``HEAD``, [16] ``LOCKED``
   * - 0x134
     - ``QUEUE_DISCARDS``
     - RO
     - reports discarded from the head to make room
   * - 0x138
     - ``QUEUE_DROPS``
     - RO
     - new reports dropped because the queue was full and locked
   * - 0x13C
     - ``MATCH``
     - RO
     - [7:0] lowest matching entry of the last matching report, [31] set once any report matched
   * - 0x140
     - ``INJECT``
     - WO
     - [2:0] soft symbol code, into an eight-entry FIFO
   * - 0x144
     - ``DECODED_BITS``
     - RO
     - bits the decoder has put out since ``DEC_RESTART``
   * - 0x148
     - ``FLIPS``
     - RO
     - branch-offset flips since ``DEC_RESTART``
   * - 0x200 + 64c
     - ``CH_EPOCHS`` (channel c)
     - RO
     - 1 ms dumps since ``CH_START``
   * - 0x204 + 64c to 0x218 + 64c
     - ``CH_EARLY_I``, ``CH_EARLY_Q``, ``CH_PROMPT_I``, ``CH_PROMPT_Q``, ``CH_LATE_I``, ``CH_LATE_Q``
     - RO
     - last dump, sign-extended to 32 bits
   * - 0x21C + 64c
     - ``CH_CARRIER_WORD``
     - RO
     - carrier word in use
   * - 0x220 + 64c
     - ``CH_CODE_WORD``
     - RO
     - code word in use
   * - 0x300
     - ``WINDOW_SELECT``
     - RW
     - [2:0] memory: 0 snapshot, 1 power map, 2 survivor history, 3 message queue, 4 region table
   * - 0x304
     - ``WINDOW_ADDRESS``
     - RW
     - [9:0] word address
   * - 0x308
     - ``WINDOW_DATA``
     - RW
     - word at ``WINDOW_ADDRESS``, which then advances by one
   * - 0x30C
     - ``QUEUE_DATA``
     - RO
     - next word of the oldest queued report

Every core register resets to zero. Every counter is 32 bits wide and wraps. Unlisted bits read as
zero.

Events and the interrupt
~~~~~~~~~~~~~~~~~~~~~~~~

An event bit is set by its cause and cleared by writing 1 to it. A set and a clear of one bit in the
same cycle leave it set. ``wake_irq`` is the ``WAKE`` bit, registered in ``core_clk``.

Commands
~~~~~~~~

A ``COMMAND`` bit acts once for each write that holds it. ``ACQ_START`` is ignored while
``ACQ_BUSY`` is 1 or ``ACQ_ENABLE`` is 0. ``SNAP_START`` is ignored while ``SNAP_BUSY`` is 1 or
``FE_ENABLE`` is 0, and during a front-end reset it starts a capture that ends at once with
``SNAP_ERROR``. ``CH_START`` loads the channel's configuration registers and arms it, as the plan
describes. It drops any loop-filter update of that channel that is pending or in progress, so the
channel starts from exactly its ``CH_CARRIER`` and ``CH_CODE_RATE``. ``QUEUE_POP`` removes the oldest
report if the queue holds one, and clears ``LOCKED``. ``DEC_RESTART`` clears the decoder's path
metrics, survivor position, pairing, framer window, and the ``DECODED_BITS`` and ``FLIPS`` counters.
Bits of one write act in the order ``QUEUE_POP``, ``DEC_RESTART``, ``SNAP_START``, ``ACQ_START``,
``CH_START``, one ``core_clk`` cycle apart, and the write is answered after the last of them. The
conditions of ``ACQ_START`` and ``SNAP_START`` are taken in the cycle in which the bit acts.

Memory window
~~~~~~~~~~~~~

``WINDOW_SELECT`` and ``WINDOW_ADDRESS`` choose a word. The snapshot and the power map each span two
macros: addresses 0 to 511 are in the first and 512 to 1023 in the second. The survivor history and
the message queue have 512 words and the region table 256, so higher address bits are ignored there.
A ``WINDOW_DATA`` access to select values 5 to 7 answers ``SLVERR`` with zero read data and leaves
``WINDOW_ADDRESS`` as it was. After every other ``WINDOW_DATA`` read or write, ``WINDOW_ADDRESS``
advances by one and wraps from 1023 to 0.

A window access shares the memory's single port with the engine that owns it, and the engine always
goes first. The access is made in the first cycle in which the engine does not use the port, so it
waits while the engine holds the port.

.. list-table::
   :header-rows: 1

   * - Memory
     - Engine
     - Cycles in which the engine holds the port
   * - snapshot
     - capture and replay
     - one cycle in five during a search, and one cycle for each word of five samples during a capture
   * - power map
     - power unit
     - after each 1 ms dump of a search, at most two cycles in four for ``2 NUM_CORRELATORS`` cycles
       (a read and a write of each map word)
   * - survivor history
     - decoder
     - two cycles for each trellis step, and one for each traceback step of a decoded bit
   * - message queue
     - queue
     - the eight cycles in which a report is written, and one cycle for each ``QUEUE_DATA`` read
   * - region table
     - matcher
     - 256 consecutive cycles for each report of type 43 or 44

A window read returns the word after every engine write made before the cycle of the access, and an
engine read made after a window write sees the write. A window write into a memory that its engine is
using therefore changes the engine's results by its timing. A snapshot word written during a search
gives its new samples to every later pass that reads it, a power-map word written between the power
unit's read and write of that word is overwritten, and a write into the survivor history or the
message queue while the decoder or the queue uses it corrupts their results. Software must avoid
such writes. The region table is settled by the design. A match reads all 256 entries in consecutive
cycles, so a window access waits until the match has read the table, and every match compares with
the table as it stood before its first read.

Symbol injection
~~~~~~~~~~~~~~~~

An ``INJECT`` write is answered once its code has entered the eight-entry FIFO, so a write to a full
FIFO waits until the decoder takes a symbol. While ``DEC_ENABLE`` or ``DEC_INJECT`` is 0 the FIFO is
not drained, and software must write at most eight symbols. A code entering the FIFO and the decoder
taking one in the same cycle both act. ``DEC_RESTART`` leaves the FIFO's contents, and a core reset
empties it.

Message queue
~~~~~~~~~~~~~

Reports of types 43 and 44 whose CRC checks enter a queue of 64 entries of eight words. Word ``k``
of an entry holds message bits ``32k`` to ``32k + 31``, the first bit in bit 31, polarity corrected.
Word 7 holds bits 224 to 249 in [31:6], and bit [5] is 1 when the message was received inverted.

Each ``QUEUE_DATA`` read returns the next word of the oldest entry, starting at word 0, and wraps
after word 7. Every read of a non-empty queue sets ``LOCKED``, which marks the oldest entry as the one
being read and holds until the next ``QUEUE_POP``. A pop also restarts the reads at word 0. A read of
an empty queue returns zero and sets nothing.

A report is written in the eight cycles after its arrival, and ``COUNT`` includes it from the tenth
cycle. A read that reaches the queue in the cycle of an arrival or during the writes waits for them,
and is then served in the ninth cycle after the arrival, with ``COUNT`` as it was before the report.
A read of an empty queue that meets the first report therefore returns zero and sets nothing, and the
report stays in the queue for the next read.

When a report arrives and the queue is full, the oldest entry is discarded and counted in
``QUEUE_DISCARDS`` if it is not locked, and the new report is stored. If the oldest entry is locked,
the new report is dropped and counted in ``QUEUE_DROPS``. Either case sets ``QUEUE_LOSS``. A pop and
an arriving report in the same cycle are handled pop first, so a full queue keeps the report without a
discard. A pop and a ``QUEUE_DATA`` read never meet, since the bus serves one request at a time.

Region matching
~~~~~~~~~~~~~~~

The region table holds 256 entries. Entry ``i`` is compared with every type 43 or 44 report as soon
as its CRC checks, whatever the queue holds. The matcher reads the table as Memory window states,
and ``DEC_RESTART`` during a match lets the match and the report's queueing finish.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - ``VALID``
   * - [30]
     - ``TYPE``: 0 for type 43, 1 for type 44
   * - [29:22]
     - ``OFFSET``: first message bit of the field, 0 to 249
   * - [21:18]
     - ``WIDTH``: field width less one, so 1 to 16 bits
   * - [17]
     - ``CONDITION``: the entry is only a condition for the next entry, never a match alone
   * - [16]
     - ``CHAINED``: the entry holds only if the previous entry held
   * - [15:0]
     - ``VALUE``: the field's value, right-aligned, first message bit most significant

An entry holds when it is valid, its type matches the report's, message bits ``OFFSET`` to
``OFFSET + WIDTH``, read as an unsigned number, equal all 16 bits of ``VALUE``, and, if ``CHAINED``,
the previous entry held. ``VALUE`` bits above the field's width must therefore be 0. Entry 0 never
has a previous entry that holds. A report matches when an entry without ``CONDITION`` holds. A field
that reaches beyond bit 249 never matches. ``CONDITION`` and ``CHAINED`` let one entry select the
disaster category and the next select a region code of that category, so one table serves the region
fields of every category.

When a report matches, ``MATCH`` takes the lowest holding entry without ``CONDITION``. ``WAKE`` is set
only after the report has been written into the queue and ``COUNT`` updated, or its drop counted, so
software that sees ``wake_irq`` always finds the report's outcome in the queue registers.
