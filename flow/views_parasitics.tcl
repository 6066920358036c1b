# usage: VIEWS_CORNER=ss_100C_1v60 VIEWS_RCX_RULES=... VIEWS_CUT_LEF=... VIEWS_ODB=... VIEWS_DIR=...
#   openroad -exit flow/views_parasitics.tcl

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set spef $::env(VIEWS_DIR)/[$block getName]_$::env(VIEWS_CORNER).spef

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "views: [file tail $::env(VIEWS_ODB)] is not routed"
}

# via resistance
# The platform's technology LEF gives via3 and via4 about a tenth of the kit's resistance, so the
# cut resistances of the kit's nominal technology LEF are set before extraction, as sign-off does.
set channel [open $::env(VIEWS_CUT_LEF) r]
set layer ""
set cut 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "views: $layer $ohms ohm per cut"
  }
}
close $channel

# extraction
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $spef
puts "views: $spef written, extracted with [file tail $::env(VIEWS_RCX_RULES)]"
