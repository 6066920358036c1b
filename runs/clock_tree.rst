First clock tree
================

Run ``cts-1`` built the clock trees on the enlarged die (2977 x 1932 um, 46.1% at the floorplan) with
the flow's tree builder, the capture flops on their own buffer after the front-end clock mux and
matched delay cells in the FE_D lanes, then repaired hold at the fast corner. The project's scripts
read the result with placement-estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Limit
   * - lane skew, rising edge (data minus clock)
     - -0.045 to +0.429 ns
     - -0.026 to +0.103 ns
     - within 1.0 ns
   * - lane skew, falling edge
     - -0.314 to +0.178 ns
     - -0.084 to +0.050 ns
     - within 1.0 ns
   * - spread between lanes
     - 0.022 ns
     - 0.008 ns
     - 0.3 ns
   * - core_clk insertion, max / min / mean
     - 5.249 / 4.338 / 4.882 ns
     - 2.068 / 1.724 / 1.897 ns
     - 3.5 ns
   * - core_clk skew
     - 0.911 ns
     - 0.344 ns
     - 0.6 ns
   * - axi_clk mean less core_clk mean
     - +0.462 ns
     - +0.182 ns
     - 
   * - fe_clk insertion, max
     - 1.749 ns
     - 0.669 ns
     - 3.0 ns

After the tree, repair found no setup violation and 581 hold endpoints, the worst at -0.439 ns
(``u_region/rdata[2]``, a scan input), all repaired with about 100 buffers.

The lanes meet their budget at both corners, which settles B1 of the design review. core_clk misses
both its insertion and its skew at ss. The latest sink is ``u_msgq/u_sram/clk0``, and the tree from the
middle of the south edge must reach sinks up to about 1.5 mm east or west and 1.9 mm north on a die
that is now 2977 um wide. The fix is the planned trunk of B2 (strong buffers on met4 to the four quadrants, sinks moved to
the taps) rather than the stock tree. That was not done in this run, and the miss stands in
signoff/pending.
