# usage: VIEWS_ODB=... VIEWS_DIR=... openroad -exit flow/views_layout.tcl

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set name [$block getName]

# abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
puts "views: $::env(VIEWS_DIR)/$name.lef written"

# netlists
# The netlist without supplies leaves out the cells that have no signal pin (taps, decaps, fill) and
# the antenna diodes, as the flow's own final netlist does. The one with supplies keeps every cell.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [$master getType] eq "CORE_ANTENNACELL"} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_DIR)/$name.v
puts "views: $::env(VIEWS_DIR)/$name.v written"
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/${name}_power.v
puts "views: $::env(VIEWS_DIR)/${name}_power.v written"
