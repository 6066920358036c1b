# A buffer's loads move to its input net, and the buffer and its output net go.
proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A buffer at the top of the hierarchy, with a flat name, between a net and some of its loads.
# insert_buffer puts it in the load's module, and the module path then stood twice in the SPEF's
# names (STA-1650 on 8 nets in route-2).
proc insert_ahead {master loads name x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set size [$buffer getMaster]
  $buffer setLocation [expr {$x - [$size getWidth] / 2}] [expr {$y - [$size getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [[lindex $loads 0] getNet]
  set delayed [odb::dbNet_create $::block ${name}_clk]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $delayed
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  return $buffer
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" ? $iterm : [continue]}}]
}

source flow/clock_trunk.tcl

# the tap, or the clock gate on a trunk branch, whose tree holds a sink; a gate inside a tap's or a
# branch gate's tree is passed through
proc branch_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^core_clk_tap_\d+_\d+$} [$inst getName]] || [trunk::on_branch $inst]} {
      return $inst
    }
    if {[trunk::is_gate $inst]} {
      set net [[trunk::clock_input $inst] getNet]
      continue
    }
    if {![regexp {__(clk)?(buf|inv)} $cell]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the trunk's buffer that roots a tap's or gate's branch
proc root_of {branch} {
  set inst $branch
  while {![regexp {^core_clk_branch_\d+_\d+$} [$inst getName]]} {
    set pin [expr {[string match *clkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: no trunk branch buffer above [$branch getName]"
    }
    set inst [$driver getInst]
  }
  return $inst
}

# earliest and latest sink at ss under each tap and gate, SRAM clock pins included
proc branch_times {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set branch [branch_of [sta::sta_to_db_pin $pin]]
    if {$branch eq ""} {
      continue
    }
    set time [sta::time_sta_ui [dict get $corners slow]]
    if {![dict exists $times $branch]} {
      dict set times $branch [list $time $time]
    } else {
      lassign [dict get $times $branch] first last
      dict set times $branch [list [expr {min($first, $time)}] [expr {max($last, $time)}]]
    }
  }
  return $times
}

proc spread {times tag} {
  set firsts [lmap {branch pair} $times {lindex $pair 0}]
  set lasts [lmap {branch pair} $times {lindex $pair 1}]
  set first [tcl::mathfunc::min {*}$firsts]
  set last [tcl::mathfunc::max {*}$lasts]
  puts [format "eco: core_clk %s, %d branches, sinks %.3f to %.3f ns at ss, %.3f ns apart, mean %.3f, axi_clk mean %.3f" \
    $tag [dict size $times] $first $last [expr {$last - $first}] [mean_clock_arrival core_clk slow] [mean_clock_arrival axi_clk slow]]
  set latest [lsort -real -decreasing -index 1 [lmap {branch pair} $times {list [$branch getName] [lindex $pair 1]}]]
  puts "eco:   latest branches [join [lmap entry [lrange $latest 0 4] {format {%s %.3f} {*}$entry}] {, }]"
  return $last
}
