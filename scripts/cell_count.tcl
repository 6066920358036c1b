# usage: NETLIST=1_2_yosys.v [ODB=6_final.odb] openroad -exit scripts/cell_count.tcl

set top columbine_dcr

proc kind {module} {
  return [lindex [split $module \$] 0]
}

proc thousands {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# synthesized netlist
# The parser expects the layout of yosys's write_verilog, with an instance's type, name and opening
# parenthesis on one line. A cell line in any other layout fails.
set file [open $::env(NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^module \\?([^\s(]+)} $line -> module]} {
    set content($module) {}
  } elseif {[regexp {^  \\?(\S+) +\\?(\S+) +\($} $line -> type name]} {
    lappend content($module) $type $name
  } elseif {[string match "  sky130_*" $line]} {
    puts "cell count: unparsed line in $::env(NETLIST): $line"
    exit 1
  }
}
close $file
if {![info exists content($top)]} {
  puts "cell count: no module $top in $::env(NETLIST)"
  exit 1
}

proc walk {module path} {
  global content cells flops instances
  set kind [kind $module]
  lappend instances($kind) [regsub -all {\d+} $path *]
  foreach {type name} $content($module) {
    if {[info exists content($type)]} {
      walk $type [string trimleft $path.$name .]
    } elseif {[string match sky130_fd_sc_hd__* $type]} {
      incr cells($kind)
      if {[regexp {^sky130_fd_sc_hd__(s|e|se)?df} $type]} {
        incr flops($kind)
      }
    }
  }
}
walk $top ""
if {![info exists cells]} {
  puts "cell count: no standard cells found under $top"
  exit 1
}

# placed database
# Taps, fill and decap are left out. Antenna diodes get a row of their own.
set placed_column [info exists ::env(ODB)]
if {$placed_column} {
  read_db $::env(ODB)
  foreach module [[ord::get_db_block] getModules] {
    foreach inst [$module getInsts] {
      set master [$inst getMaster]
      set type [$master getType]
      if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
        continue
      }
      if {$type eq "CORE_ANTENNACELL"} {
        incr placed(diodes)
        continue
      }
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
          incr placed([kind [$module getName]])
          break
        }
      }
    }
  }
}

# table
# Modules under 100 cells, synthesized and placed, share one row.
proc value {name key} {
  upvar #0 $name table
  return [expr {[info exists table($key)] ? $table($key) : 0}]
}
set total_cells 0
set total_flops 0
set small {}
foreach kind [array names cells] {
  incr total_cells $cells($kind)
  incr total_flops [value flops $kind]
  if {$cells($kind) < 100 && [value placed $kind] < 100} {
    lappend small $kind
  }
}
set header {Module Instances Cells Flops Share}
if {$placed_column} {
  lappend header Placed
}
set rows [list $header]
foreach kind [lsort -command {apply {{a b} {expr {$::cells($b) - $::cells($a)}}}} [array names cells]] {
  if {$kind in $small} {
    continue
  }
  set names {}
  foreach path [lsort -unique $instances($kind)] {
    lappend names [expr {$path eq "" ? "top level" : "``$path``"}]
  }
  set row [list ``$kind`` [join $names ", "] $cells($kind) [value flops $kind] \
    [format %.1f%% [expr {100.0 * $cells($kind) / $total_cells}]] [value placed $kind]]
  lappend rows $row
}
set row [list "smaller modules" "" 0 0 "" 0]
set notes {}
foreach kind [lsort $small] {
  lappend notes "``$kind`` ([llength $instances($kind)])"
  lset row 2 [expr {[lindex $row 2] + $cells($kind)}]
  lset row 3 [expr {[lindex $row 3] + [value flops $kind]}]
  lset row 5 [expr {[lindex $row 5] + [value placed $kind]}]
}
lset row 4 [format %.1f%% [expr {100.0 * [lindex $row 2] / $total_cells}]]
lappend rows $row
if {$placed_column} {
  lappend rows [list "antenna diodes" "" "" "" "" [value placed diodes]]
}
set total_placed 0
foreach kind [array names placed] {
  incr total_placed $placed($kind)
}
lappend rows [list total "" $total_cells $total_flops 100.0% $total_placed]

# simple table, numbers grouped by thousands
set columns [llength $header]
set widths [lrepeat $columns 0]
for {set index 0} {$index < [llength $rows]} {incr index} {
  set row [lrange [lindex $rows $index] 0 $columns-1]
  if {$index > 0} {
    foreach column {2 3 5} {
      if {$column < $columns && [lindex $row $column] ne ""} {
        lset row $column [thousands [lindex $row $column]]
      }
    }
  }
  lset rows $index $row
  for {set column 0} {$column < $columns} {incr column} {
    lset widths $column [expr {max([lindex $widths $column], [string length [lindex $row $column]])}]
  }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts $rule
for {set index 0} {$index < [llength $rows]} {incr index} {
  set text {}
  for {set column 0} {$column < $columns} {incr column} {
    set align [expr {$column < 2 || $index == 0 ? "-" : ""}]
    lappend text [format "%${align}[lindex $widths $column]s" [lindex [lindex $rows $index] $column]]
  }
  puts [string trimright [join $text "  "]]
  if {$index == 0} {
    puts $rule
  }
}
puts $rule
puts "\nThe smaller modules, with their instances, are [join $notes {, }]."
