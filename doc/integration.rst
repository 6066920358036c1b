Columbine-DCR integration notes
===============================

Columbine-DCR is delivered as a hard block, ``columbine_dcr``, with its GDS, LEF, Liberty views at
the slow and fast corners, the gate-level netlist, parasitics and the constraints of both modes. This
note gives what the chip must provide around it. The pins, registers and reset behaviour are in the
interface document.

Placement and pins
------------------

The block is a rectangle, wider east to west, with a 300 by 300 um keep-out at its northwest corner
for the RF synthesizer PLL. The keep-out holds no cells, no routing on met1 to met5 and no straps, so
the PLL and its own wiring can be placed there. ``FE_CLK`` and ``FE_D`` are on the west edge just south
of the keep-out, so the front end's forwarded clock and data arrive with little routing. The AXI4-Lite
pins and ``wake_irq`` are on the east edge. The clocks, resets, ``test_mode``, ``scan_en`` and the
scan pins are on the south edge, with ``core_clk`` and ``axi_clk`` in the middle and ``fe_rst_n``
westernmost.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Relation
   * - ``core_clk``
     - chip PLL, 78 MHz
     - the block's reference; insertion at most 3.5 ns so that it balances with the baseband neighbors
   * - ``axi_clk``
     - the chip's divide-by-two of ``core_clk``
     - rising edges aligned with ``core_clk`` at the pins; the block times the two together both ways
   * - ``FE_CLK``
     - forwarded by the RF front end's ADC, 32.736 MHz
     - asynchronous to the others
   * - ``scan_clk``
     - tester, 25 MHz
     - used in scan shift only

The chip must deliver ``axi_clk`` with its rising edges aligned to those of ``core_clk`` at the
block's pins, within the 0.8 ns of uncertainty that the block's constraints allow between them. The
block's clock muxes select ``scan_clk`` for every tree when ``test_mode`` is 1.

Front-end timing
----------------

``FE_D[2:0]`` carries I on the rising edge of ``FE_CLK`` and Q on the falling edge, and each lane must
be stable from 3.0 ns before to 3.0 ns after every edge at the block's pins. The block matches each
lane's internal delay to its capture clock, so the chip should route the three lanes and ``FE_CLK``
with equal lengths to the pins.

Resets
------

Each domain has its own active-low reset. ``core_clk`` and ``axi_clk`` must both run while
``core_rst_n`` or ``axi_rst_n`` is asserted, and each reset must be held for at least four ``axi_clk``
cycles. ``fe_rst_n`` may be asserted while ``FE_CLK`` is stopped. The resets may be asserted and
released in any order. The block synchronizes each one itself, and its reset inputs are timed only by
a bound on their internal routing.

Bus
---

The slave serves one AXI4-Lite transfer at a time and has no protection levels, so ``AWPROT`` and
``ARPROT`` are not connected. Its inputs are timed with 11.5 ns of external delay and its outputs with
11.5 ns, against ``axi_clk``. ``wake_irq`` is a register output with 5.1 ns of external delay against
``core_clk``, and stays high until software clears the ``WAKE`` event.

Power
-----

The block's supply pins are its horizontal met5 straps of ``VPWR`` and ``VGND``, on the chip grid's
layer. The chip grid must connect to them along their length. Signal routing inside the block uses
met1 to met4 only. The block's own static drop, with every SRAM drawing 2.5 mA, is counted within the
3% limit of each rail, and the chip's share of the drop adds to it.

Scan
----

Every flop is a scan flop, in eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted by
``scan_clk`` with ``test_mode`` and ``scan_en`` at 1. Each chain starts and ends on a ``core_clk``
flop. In functional use ``test_mode`` and ``scan_en`` must be tied to 0.
