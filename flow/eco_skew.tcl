source flow/eco_load.tcl
set_thread_count $::env(ECO_THREADS)
eco::start
set before [eco::snapshot]

# The core_clk tree is rebalanced here on the routed wires, ahead of every repair. At the tree stage
# the flow balanced its branches on placement estimates and put each delay buffer at the far end of
# its branch wire, where the input slew is slowest. Once routed, tap 3_3's single delay buffer took
# 1.26 ns, and core_clk reached 3.987 ns with 0.802 ns of skew at ss on the hand-off parasitics
# (eco-12). Every such buffer goes, and the new ones stand at the branch roots beside the clock mux.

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

# the tap or clock gate whose tree holds a sink
proc branch_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^core_clk_tap_\d+_\d+$} [$inst getName]] || [string match *clkp* $cell]} {
      return $inst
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

spread [branch_times] "as routed"

# clock port buffers
# The chip drives core_clk and axi_clk into muxes that stand within 30 um of their pins, so the
# port buffers only add a stage, 0.21 ns at ss.
foreach port {core_clk axi_clk} {
  set loads [loads_of [[$block findBTerm $port] getNet]]
  if {[llength $loads] != 1} {
    error "eco: $port drives [llength $loads] cells, not its port buffer alone"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {__(clk)?buf_} [[$buffer getMaster] getName]]} {
    error "eco: $port drives [[$buffer getMaster] getName], not a buffer"
  }
  puts "eco: $port port buffer [$buffer getName] taken out"
  bypass $buffer
}

# tree-stage balance buffers
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(core_clk_tap_\d+_\d+|u_\S+_u_icg)_delay_\d+$} [$inst getName]]} {
    bypass $inst
    incr removed
  }
}
puts "eco: $removed tree-stage balance buffers taken out"
spread [branch_times] "without them"

# leaf trees
# Below a tap of 243 registers or a tracking channel's gate of 354, the tree builder made three levels,
# which took 1.2 to 1.6 ns at ss, against 0.7 to 0.9 ns for the two levels below the smaller taps.
# Such a tree, if it holds no SRAM clock pin, is built again as two levels: clusters of at most 48
# sinks, cut at the median on the longer side, each on a clkbuf_16 at its centre.
proc tree_below {root_net} {
  set buffers {}
  set nets [list $root_net]
  set sinks {}
  set depth 0
  set level [list $root_net]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[regexp {__clkbuf_} [[$inst getMaster] getName]]} {
          lappend buffers $inst
          set output [[$inst findITerm X] getNet]
          lappend nets $output
          lappend next $output
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set level $next
  }
  return [list $depth $buffers $nets $sinks]
}

proc halves {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc clusters {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  return [concat {*}[lmap half [halves $points] {clusters $half $size}]]
}

# The tree below a net goes, antenna diodes included, and its sinks hang on clkbuf_16 leaves at the
# centres of their clusters, each driven from that net.
proc rebuild {root_net name} {
  lassign [tree_below $root_net] depth buffers nets sinks
  foreach net [lrange $nets 1 end] {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
  }
  set points [lmap iterm $sinks {list {*}[eco::centre $iterm] $iterm}]
  set index 0
  set parts [clusters $points 48]
  foreach part $parts {
    set x [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / [llength $part]}]
    set leaf [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${name}_leaf_$index]
    set size [$leaf getMaster]
    $leaf setLocation [expr {$x - [$size getWidth] / 2}] [expr {$y - [$size getHeight] / 2}]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $::block ${name}_leaf_${index}_clk]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm X] connect $leaf_net
    foreach point $part {
      set sink [lindex $point 2]
      if {[$sink getNet] ne "NULL"} {
        $sink disconnect
      }
      $sink connect $leaf_net
    }
    incr index
  }
  puts [format "eco: %s, %d sinks on %d levels, now on %d clkbuf_16 in place of %d buffers" $name \
    [llength $sinks] $depth [llength $parts] [llength $buffers]]
}

set rebuilt 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^core_clk_tap_\d+_\d+$} [$inst getName]]} {
    set root_net [[$inst findITerm X] getNet]
  } elseif {[string match *clkp* $cell]} {
    set root_net [[$inst findITerm GCLK] getNet]
  } else {
    continue
  }
  lassign [tree_below $root_net] depth buffers nets sinks
  set macros [lmap iterm $sinks {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  if {$depth < 3 || [llength $sinks] > 400 || [llength $macros]} {
    continue
  }
  rebuild $root_net [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  incr rebuilt
}
puts "eco: $rebuilt leaf trees built again"
set target [spread [branch_times] "with two-level leaves"]

# branch balance
# Each branch whose earliest sink lies more than the budget before the latest gets clkbuf_8 stages
# ahead of its root buffer, where the mux's edge is sharp and a stage takes 0.14 to 0.2 ns at ss, as
# long as its own latest sink stays within half a stage of the target. The target is held from the
# first round, and each round times the stages that the one before added.
set budget 0.30
set step 0.20
set added 0
for {set round 0} {$round < 6} {incr round} {
  set count 0
  dict for {branch pair} [branch_times] {
    lassign $pair first last
    set wanted [expr {int(ceil(($target - $budget - $first) / $step))}]
    set room [expr {int(floor(($target - $last) / $step))}]
    set stages [expr {min($wanted, $room)}]
    if {$stages <= 0} {
      continue
    }
    set root [root_of $branch]
    lassign [eco::centre $root] x y
    for {set index 0} {$index < $stages} {incr index} {
      insert_ahead sky130_fd_sc_hd__clkbuf_8 [list [$root findITerm A]] [$root getName]_skew_${round}_$index $x $y
    }
    puts [format "eco: round %d, %s %.3f to %.3f ns at ss, %d clkbuf_8" $round [$branch getName] $first $last $stages]
    incr count $stages
  }
  incr added $count
  if {$count == 0} {
    break
  }
}
puts [format "eco: core_clk branches balanced to %.3f ns with a %.2f ns budget, %d clkbuf_8 added" $target $budget $added]
spread [branch_times] "balanced"

# axi_clk tree
# axi_clk is timed with core_clk both ways, and its mean stays within 0.1 ns of core_clk's. Below
# its root buffers the tree builder made four levels for 592 registers, so the tree is built again
# as two, then its root gets clkbuf_8 stages while its mean is more than half a stage early.
set axi_mux [[lindex [loads_of [[$block findBTerm axi_clk] getNet]] 0] getInst]
set net [[$axi_mux findITerm X] getNet]
while 1 {
  set loads [loads_of $net]
  if {[llength $loads] != 1} {
    error "eco: axi_clk root net [$net getName] has [llength $loads] loads"
  }
  set next [[[lindex $loads 0] getInst] findITerm X]
  if {$next eq "NULL" || [llength [loads_of [$next getNet]]] != 1} {
    break
  }
  set net [$next getNet]
}
rebuild $net axi_clk_tree
spread [branch_times] "with axi_clk's tree built again"

lassign [eco::centre $axi_mux] x y
set inserted 0
while {$inserted < 8 && [mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow] > 0.5 * $step} {
  insert_ahead sky130_fd_sc_hd__clkbuf_8 [loads_of [[$axi_mux findITerm X] getNet]] axi_clk_skew_$inserted $x $y
  incr inserted
}
puts [format "eco: axi_clk root, %d clkbuf_8, its mean %+.3f ns from core_clk's at ss" $inserted \
  [expr {[mean_clock_arrival axi_clk slow] - [mean_clock_arrival core_clk slow]}]]
global_connect

eco::legalize_and_reroute $before

# The func session repairs on these clock nets as extracted, so they are routed here.
eco::route 10
write_db $::env(ECO_OUTPUT)
