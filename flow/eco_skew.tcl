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

# long branch wires
# A branch wire that reaches its tap or gate with a slew over 0.4 ns at ss gets a clkbuf_16 midway.
# The slow edge cost more in the cell that received it than the repeater costs.
set repeated 0
foreach inst [$block getInsts] {
  if {![regexp {^core_clk_branch_\d+_\d+$} [$inst getName]]} {
    continue
  }
  set loads [loads_of [[$inst findITerm X] getNet]]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set edge [eco::slew [get_pins [eco::pin_name $load]] slow]
  if {$edge <= 0.4} {
    continue
  }
  lassign [eco::centre $inst] x1 y1
  lassign [eco::centre $load] x2 y2
  insert_ahead sky130_fd_sc_hd__clkbuf_16 [list $load] [$inst getName]_repeater [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  puts [format "eco: [$inst getName] reaches [eco::pin_name $load] with %.3f ns at ss, repeater midway" $edge]
  incr repeated
}
puts "eco: $repeated branch wires repeated"
set target [spread [branch_times] "with repeaters"]

# branch balance
# Each branch whose earliest sink lies more than the budget before the latest gets clkbuf_8 stages
# ahead of its root buffer, where the mux's edge is sharp and a stage takes about 0.2 ns at ss, as
# long as its own latest sink stays within half a stage of the target. The target is held from the
# first round, and each round times the stages that the one before added.
set budget 0.40
set step 0.20
set added 0
for {set round 0} {$round < 4} {incr round} {
  set count 0
  dict for {branch pair} [branch_times] {
    lassign $pair first last
    set wanted [expr {int(ceil(($target - $budget - $first) / $step))}]
    set room [expr {int(floor(($target - $last) / $step + 0.5))}]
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

# axi_clk balance
# axi_clk is timed with core_clk both ways, and its mean stays within 0.1 ns of core_clk's, so
# its root gets clkbuf_8 stages while it is more than half a stage early.
set axi_mux [[lindex [loads_of [[$block findBTerm axi_clk] getNet]] 0] getInst]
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
