source flow/plan.tcl

# fence members
# Port and repair buffers join no group, so each cell that stands inside the front-end fence is added
# to its group before legalization, or the legalizer cannot place it there.
puts "cells added to fences: [plan::adopt_fence_cells]"

# tie cells
# A conb_1 that abuts some cells breaks npc.2, so it keeps a site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# supplies of the new cells
global_connect
