source flow/antenna_repair.tcl

# antennas
# The flow's own repair runs without a margin, and nets into the SRAMs then break the rule in the GDS,
# so the repair here keeps 30% below each ratio.
#
# The blockages over the SRAM pin edges stay through the repair, since its diodes are cells like any
# other and a diode there takes vertical room from a global-routing cell that the macro half covers.
# The repair's own reroute keeps such overflow for the detailed router, as every route after the
# first does (flow/global_route.tcl). With the 42-gate RTL of release 1.5 that reroute stopped on
# GRT-0232 with four cells one track over at u_region's pin edge, the blockages gone; with them
# kept, two cells (u_region's dout0 nets 21, 24, 30 and 31), run route-12.
repair_antennas_held -iterations 5 -ratio_margin 30 -allow_congestion

# sram pin edges
# The blockages go once the repair is done, since the taps in those rows would otherwise count as
# misplaced.
foreach blockage $::sram_edge_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
