read_db $::env(ECO_ODB)

# the kit's via resistances, which the platform's technology LEF leaves out
set lef [read [open $::env(ECO_TECH_LEF)]]
foreach section [split [string map [list "\nLAYER " \x01] $lef] \x01] {
  if {![regexp {^(\S+)\s+TYPE CUT ;} $section -> layer]} {
    continue
  }
  set body [string range $section 0 [string first "END $layer" $section]]
  if {[regexp {RESISTANCE ([0-9.]+) ;} $body -> resistance] && [[ord::get_db_tech] findLayer $layer] ne "NULL"} {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
    puts "eco: $layer $resistance ohm a cut"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(ECO_SPEF)
