# sram pin edges
# The blockages that kept cells out of the SRAM pin edges through global routing go, since the taps
# in those rows would otherwise count as misplaced.
foreach blockage $::sram_edge_blockages {
  odb::dbBlockage_destroy $blockage
}

source flow/antenna_repair.tcl

# antennas
# The flow's own repair runs without a margin, and nets into the SRAMs then break the rule in the GDS,
# so the repair here keeps 30% below each ratio.
repair_antennas_held -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
