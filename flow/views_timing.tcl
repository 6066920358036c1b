# usage: VIEWS_CORNER=slow VIEWS_LIBS="..." VIEWS_RCX_RULES=... VIEWS_ODB=... VIEWS_SDC=... VIEWS_NAME=...
#   VIEWS_DIR=... openroad -exit flow/views_timing.tcl
# One corner a session: with several loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, which hides hold misses at the chip level.

set name $::env(VIEWS_NAME)
set spef $::env(VIEWS_DIR)/$name.spef
set liberty $::env(VIEWS_DIR)/$name.lib

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# macro views
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
    error "views: [$inst getName] ([$master getName]) has no Liberty view loaded"
  }
}

# database stage
# The tree builder and the global router mark the clock nets, so a marked net means a built tree.
set routed 0
set tree_built 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  if {[$net getSigType] eq "CLOCK"} {
    set tree_built 1
  }
}

# parasitics
if {$routed} {
  define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $spef
  read_spef $spef
  puts "views: $spef written, extracted with [file tail $::env(VIEWS_RCX_RULES)]"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "views: SKIPPED $name.spef, [file tail $::env(VIEWS_ODB)] is not routed; the timing model uses placement estimates"
}

# constraints
# The port budgets count from the registers' mean clock arrival, which the SDC finds on the built tree.
# OpenSTA times a port load that is set after the parasitics wrongly until they are read again.
set ::clock_tree_built $tree_built
read_sdc $::env(VIEWS_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "views: no clock tree in [file tail $::env(VIEWS_ODB)]; the timing model has ideal clocks"
}
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# timing model
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $name -cell_name [$block getName] $liberty
puts "views: $liberty written"
