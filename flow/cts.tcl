# port budgets on the built tree
# The SDC counts port budgets from the registers' mean clock arrival, which exists only once the tree
# is built, so the constraints are read again here and timing is repaired after that.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
source flow/legalize.tcl
detailed_placement
check_placement -verbose
