# usage: ODB=routed.odb [CLOCK_PORT=core_clk] [DISTRIBUTION_CELLS=regexp] openroad -exit scripts/clock_layers.tcl

source [file join [file dirname [info script]] clock_distribution.tcl]

set port_name [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "core_clk"}]
set distribution_cells [expr {[info exists ::env(DISTRIBUTION_CELLS)] ? $::env(DISTRIBUTION_CELLS)
  : $distribution::default_cells}]
set low_layers {li1 met1 met2}
set layers {li1 met1 met2 met3 met4 met5}

# Wire on li1 to met2 within this length of each pin on the net counts as its pin access.
set pin_allowance 15.0

proc fail {message} {
  puts "clock layers: FAIL $message"
  exit 1
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {[catch {read_db $::env(ODB)} message]} {
  fail "cannot read the database: $message"
}
set block [ord::get_db_block]

# clock mux
set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no port $port_name"
}
set mux [distribution::mux $block $port_name]
if {$mux eq "NULL"} {
  fail "no clock mux on $port_name within four buffers of the port"
}
if {[distribution::output_net $mux] eq "NULL"} {
  fail "clock mux [$mux getName] drives no net"
}

# distribution nets
set distribution [distribution::nets $mux $distribution_cells]

# lengths by layer
puts "clock layers: $port_name distribution from [$mux getName] ([[$mux getMaster] getName]), [llength $distribution] nets, allowance $pin_allowance um of [join $low_layers /] per pin"
puts [format "%-44s %5s %9s %9s %9s %9s %9s %9s %9s  %s" net pins {*}$layers allowance result]
set failures {}
set unrouted {}
set routed 0
foreach net $distribution {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set allowance [expr {$pins * $pin_allowance}]
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
    puts [format "%-44s %5d %s" [$net getName] $pins "no routed wire"]
    continue
  }
  incr routed
  set lengths [distribution::layer_lengths $net]
  set low 0.0
  set row {}
  foreach layer $layers {
    set length [microns [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]]
    lappend row [format %.1f $length]
    if {$layer in $low_layers} {
      set low [expr {$low + $length}]
    }
  }
  set result ok
  if {$low > $allowance} {
    set result [format "%.0f um on [join $low_layers /]" $low]
    lappend failures [format "%s %.0f um" [$net getName] $low]
  }
  puts [format "%-44s %5d %9s %9s %9s %9s %9s %9s %9.1f  %s" [$net getName] $pins {*}$row $allowance $result]
}

if {$routed == 0} {
  fail "no routed wire on any of the [llength $distribution] distribution nets"
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] distribution nets without routed wire: [join $unrouted {, }]"
}
if {[llength $failures]} {
  fail "[llength $failures] of [llength $distribution] distribution nets over their pin access on [join $low_layers /]: [join $failures {, }]"
}
puts "clock layers: PASS"
