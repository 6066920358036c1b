First synthesis and the number of correlators
=============================================

The first synthesis of the whole top (yosys, flattened, sky130_fd_sc_hd cells, SRAMs as black boxes)
was made at the planned ``NUM_CORRELATORS = 96``. It gave 47,604 cells flattened, and 48,126 in a run
that kept the hierarchy, which gives the split below.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - corr_bank with 96 correlators
     - 26,592
   * - trk_channel, all four
     - 6,104
   * - power_unit
     - 2,111
   * - loop_filter
     - 1,953
   * - acq_ctrl
     - 1,920
   * - all others
     - 9,446
   * - total, hierarchy kept
     - 48,126

A correlator came out at 277 cells against the 177 that the plan's estimate of 17,000 for the bank
implies. Its floor is set by 70 flops (two 17-bit sums, two 17-bit dump registers), the dump and chain
multiplexers and the clear at each dump. The rest of the design is about 21,500 cells, so the planned
37,000 placed cells cannot be reached at any accepted count. ``NUM_CORRELATORS`` is set to 64, the
smallest value that the requirements accept, which comes nearest the plan (about 39,000 cells by this
count). At 64 a bin takes 32 passes.

The flow's own synthesis maps differently (ORFS, hierarchical, ABC's area script), and its counts are
the ones the later records use. What was not checked: a correlator with its dump register clock-gated
instead of multiplexed, which would change the architecture's single bank gate per group.
