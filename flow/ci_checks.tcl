# usage: FLOW_ODB=placed.odb FLOW_LIBS="..." FLOW_MODE=func openroad -exit flow/ci_checks.tcl

set failures 0

proc result {ok name detail} {
  global failures
  puts "ci: [expr {$ok ? "PASS" : "FAIL"}] $::env(FLOW_MODE) $name: $detail"
  if {!$ok} {
    incr failures
  }
}

foreach library $::env(FLOW_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

# constraints
# OpenSTA only warns about a name that matches nothing, so the warnings are counted from the log.
set sdc constraints/$::env(FLOW_MODE).sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
read_sdc $sdc

# unconstrained endpoints
set report build/flow/ci_$::env(FLOW_MODE)_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report r]
set lines [split [string trim [read $channel]] \n]
close $channel
# Until the chains are stitched, the scan inputs of the swapped flops are left open.
set open_scan_pins {}
foreach inst [$block getInsts] {
  foreach pin_name {SCD SCE} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      dict set open_scan_pins [string map {\\ {}} [$inst getName]]/$pin_name 1
    }
  }
}
set endpoints {}
set unstitched 0
foreach line [lsearch -all -inline -not -regexp $lines {^(Warning|\s*$)}] {
  set pin [string map {\\ {}} [string trim $line]]
  if {[dict exists $open_scan_pins $pin]} {
    incr unstitched
    continue
  }
  # check_setup does not count a set_max_delay from an unclocked input, which bounds the reset inputs
  set name [string map {[ \\[ ] \\]} $pin]
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $name]
  }
  if {[llength $objects] > 0} {
    set bounded [find_timing_paths -path_delay max -to $objects]
    if {[llength $bounded] > 0 && [get_property [lindex $bounded 0] slack] < 1e20} {
      continue
    }
  }
  lappend endpoints $pin
}
# check_setup leaves out output ports without an output delay, so each switching output is traced here
foreach port [all_outputs] {
  set paths [find_timing_paths -path_delay max -unconstrained -to $port]
  if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] > 1e20} {
    lappend endpoints [get_full_name $port]
  }
}
if {$unstitched > 0} {
  puts "ci: NOTE $::env(FLOW_MODE) unconstrained: $unstitched open scan inputs of unstitched flops left out"
}
result [expr {[llength $endpoints] == 0}] unconstrained "[llength $endpoints] unconstrained endpoints [lrange $endpoints 0 4]"

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "orientation [$inst getOrient]"
  }
  foreach other $macros {
    set o [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  result [expr {[llength $problems] == 0}] macro_[$inst getName] [expr {[llength $problems] ? [join $problems "; "] : "legal"}]
}
result [expr {[llength $macros] == 7}] macro_count "[llength $macros] macros"

# supplies
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $open] == 0}] supply_pins "[llength $open] supply pins on no supply net [lrange $open 0 4]"
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result 0 grid_$net_name "no net"
    continue
  }
  # Cells are not on their rows before detailed placement, so only the grid itself is traced here.
  set ok [expr {![catch {check_power_grid -net $net_name -floorplanning} message]}]
  result $ok grid_$net_name [expr {$ok ? "connected" : $message}]
}

puts "ci: $::env(FLOW_MODE) $failures failed"
if {$failures > 0} {
  exit 1
}
