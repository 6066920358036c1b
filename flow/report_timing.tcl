# usage: FLOW_ODB=placed.odb FLOW_SLOW_LIBS=... FLOW_FAST_LIBS=... openroad -exit flow/report_timing.tcl
# Times a placed database in functional mode at both corners, with placement parasitics.

define_corners slow fast
foreach library $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(FLOW_ODB)
# a database with its clock trees built is timed with propagated clocks and port budgets on the tree
if {[info exists ::env(FLOW_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
# a routed database is timed with its extracted parasitics
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  foreach side {max min} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set paths [find_timing_paths -path_delay $side -group_path_count 1 -path_group $name -scenes $corner]
      if {[llength $paths] == 0} {
        puts "timing: $corner $side $name no paths"
        continue
      }
      set worst [get_property [lindex $paths 0] slack]
      set tns 0.0
      set count 0
      foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -path_group $name -scenes $corner -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr count
      }
      puts [format "timing: %s %s %s worst %.3f tns %.3f failing %d" $corner $side $name $worst $tns $count]
    }
  }
}

# insertion at each clock's registers and srams
dict for {clock pins} [::clock_arrival::latencies] {
  foreach corner {slow fast} {
    set values [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $corner]}]
    puts [format "timing: %s %s insertion %.3f to %.3f ns, mean %.3f, %d sinks" $clock $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
}

foreach clock [all_clocks] {
  report_checks -path_delay max -scenes slow -path_group [get_name $clock] -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
report_checks -path_delay max -scenes slow -path_group path_delay -group_path_count 3 -format full -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -format full -digits 3
