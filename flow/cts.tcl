set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the axi_clk and fe_clk muxes, held beside their ports through the tree builder, are free again
foreach name $::held_clock_muxes {
  [$block findInst $name] setPlacementStatus PLACED
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# late clock pins on the built tree
# Each pin that flow/cts_prepare.tcl took off joins a net below its old root in a tree that the tree
# builder made. An SRAM clock pin joins the leaf net whose driver stands nearest, among registers. A
# clock gate first joins a net as many stages above the leaves as it puts between that net and its
# own registers, itself and its tree's levels, or the highest net below that where no tree is that
# deep, taking of those nets the one with a pin nearest the gate. Pins below other late pins join
# first, so that a gate's own tree is whole when it is measured.
proc clock_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc is_repeater {inst} {
  return [regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]
}

# stages from a net to the registers below it, along the deepest path
proc tree_height {net} {
  global heights
  if {[info exists heights($net)]} {
    return $heights($net)
  }
  set height 0
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst] || [trunk::is_gate $inst]} {
      set output [trunk::output_net $inst]
      if {$output ne "NULL"} {
        set height [expr {max($height, 1 + [tree_height $output])}]
      }
    }
  }
  set heights($net) $height
  return $height
}

# {net height has_register tree} for each net below the root, through buffers and inverters, that
# lies in a tree that the tree builder made, tree being the top net of that tree
proc tree_below {root} {
  global heights
  array unset heights
  set block [ord::get_db_block]
  set built [lmap name $::tree_nets {$block findNet $name}]
  set found {}
  set queue [list [list $root [expr {$root in $built ? $root : ""}]]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net tree
    set has_register 0
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [trunk::output_net $inst]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$tree ne "" ? $tree : ($output in $built ? $output : "")}]]
        }
      } elseif {[[$inst getMaster] isSequential] && ![trunk::is_gate $inst]} {
        set has_register 1
      }
    }
    if {$tree ne ""} {
      lappend found [list $net [tree_height $net] $has_register $tree]
    }
  }
  return $found
}

proc distance {from x y} {
  lassign [centre $from] fx fy
  return [expr {abs($fx - $x) + abs($fy - $y)}]
}

# the pin of a net nearest a point, and its distance
proc nearest_pin {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    set gap [distance $iterm $x $y]
    if {$best eq "" || $gap < $best_distance} {
      set best $iterm
      set best_distance $gap
    }
  }
  return [list $best $best_distance]
}

# clock gates between a net and its clock's root
proc gates_above {net} {
  set count 0
  for {set depth 0} {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && $depth < 64} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    if {[trunk::is_gate $inst]} {
      incr count
      set input [trunk::clock_input $inst]
    } elseif {[is_repeater $inst]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return $count
}

set late_pins [lsort -integer -decreasing -index 3 \
  [lmap entry $::late_clock_pins {list {*}$entry [gates_above [$block findNet [lindex $entry 2]]]}]]
foreach entry $late_pins {
  lassign $entry name pin_name root
  set pin [[$block findInst $name] findITerm $pin_name]
  set inst [$pin getInst]
  lassign [centre $pin] x y
  set nets [tree_below [$block findNet $root]]
  set best ""
  if {[trunk::is_gate $inst]} {
    set output [trunk::output_net $inst]
    set wanted [expr {1 + [tree_height $output]}]
    set loads [clock_loads $output]
    if {[llength $loads] == 1 && [string match *_driver [[[lindex $loads 0] getInst] getName]]} {
      incr wanted -1
    }
    set wanted [tcl::mathfunc::max {*}[lmap item $nets {expr {[lindex $item 1] <= $wanted ? [lindex $item 1] : [continue]}}]]
    foreach item $nets {
      if {[lindex $item 1] == $wanted} {
        lassign [nearest_pin [lindex $item 0] $x $y] nearest gap
        if {$best eq "" || $gap < $best_distance} {
          set best [lindex $item 0]
          set best_distance $gap
        }
      }
    }
  } else {
    foreach net [lsort -unique [lmap item $nets {expr {[lindex $item 2] ? [lindex $item 0] : [continue]}}]] {
      set gap [distance [[$net getFirstOutput] getInst] $x $y]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "cts: no net of a built tree below $root for $name/$pin_name"
  }
  $pin connect $best
  puts [format "late clock pin: %s/%s on %s, %.0f um away" $name $pin_name [$best getName] [expr {double($best_distance) / $dbu}]]
}

# A delay buffer is made at the top of the hierarchy with a flat name: insert_buffer puts it in the
# load's module, and the module path then stood twice in the SPEF's names (STA-1650 on 8 nets).
proc insert_ahead {iterm name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $name]
  set master [$buffer getMaster]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [$iterm getNet]
  set delayed [odb::dbNet_create $block ${name}_clk]
  $delayed setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $delayed
  $iterm connect $delayed
}

# late gates balanced
# Counted stages leave a gate's registers early or late against the tree that it joined, since a gate
# is a slower stage than a buffer and the tree builder's levels differ in load. Each round times the
# trees at ss, then a gate whose registers end more than half a stage after the latest register of
# its own tree moves up to the net above, short of the tree's top net, or loses a delay stage that an
# earlier round gave it, and a gate whose registers end more than half a stage early gets a clkbuf_8
# ahead of its clock pin, until no gate changes. A round times every gate before it changes any,
# since a changed net has no parasitics until the next estimate. Timed after the first change on a
# correlator group's root net, the dump gates behind it came out 0.4 ns early and took two stages
# that they did not need (run tree15-dbg).
proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# the register and SRAM clock pins below a net, through buffers and, with through_gates, clock gates
proc registers_below {net {through_gates 1}} {
  set found {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst] || ($through_gates && [trunk::is_gate $inst])} {
      set output [trunk::output_net $inst]
      if {$output ne "NULL"} {
        lappend found {*}[registers_below $output $through_gates]
      }
    } elseif {![trunk::is_gate $inst]} {
      lappend found $iterm
    }
  }
  return $found
}

proc latest_of {iterms} {
  set times [lmap iterm $iterms {expr {[set time [arrival $iterm]] eq "" ? [continue] : $time}}]
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
}

# the top net of the built tree that holds a net, through the buffers above it
proc tree_of {net trees} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[dict exists $trees $net]} {
      return [dict get $trees $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set step 0.21
set delayed 0
set raised 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set trees_by_root {}
  set tree_latest {}
  set moves {}
  set delays {}
  foreach entry $late_pins {
    lassign $entry name pin_name root
    set inst [$block findInst $name]
    if {![trunk::is_gate $inst]} {
      continue
    }
    if {![dict exists $trees_by_root $root]} {
      set trees {}
      foreach item [tree_below [$block findNet $root]] {
        dict set trees [lindex $item 0] [lindex $item 3]
      }
      dict set trees_by_root $root $trees
    }
    set pin [$inst findITerm $pin_name]
    set tree [tree_of [$pin getNet] [dict get $trees_by_root $root]]
    if {$tree eq ""} {
      continue
    }
    if {![dict exists $tree_latest $tree]} {
      dict set tree_latest $tree [latest_of [registers_below $tree 0]]
    }
    set target [dict get $tree_latest $tree]
    set latest [latest_of [registers_below [trunk::output_net $inst]]]
    if {$target eq "" || $latest eq ""} {
      continue
    }
    set driver [[[$pin getNet] getFirstOutput] getInst]
    set own_delay [string match [regsub -all {[^A-Za-z0-9]+} $name _]_delay_* [$driver getName]]
    if {$latest > $target + 0.5 * $step && ($own_delay || ([$pin getNet] ne $tree && [is_repeater $driver]))} {
      lappend moves [list $pin $driver $own_delay]
    } elseif {$latest < $target - 0.5 * $step} {
      lappend delays [list $inst $pin $name]
    }
  }
  foreach move $moves {
    lassign $move pin driver own_delay
    set above [[$driver findITerm A] getNet]
    $pin disconnect
    $pin connect $above
    if {$own_delay} {
      odb::dbNet_destroy [[$driver findITerm X] getNet]
      odb::dbInst_destroy $driver
      incr delayed -1
    } else {
      incr raised
    }
  }
  foreach delay $delays {
    lassign $delay inst pin name
    lassign [centre $inst] x y
    insert_ahead $pin [regsub -all {[^A-Za-z0-9]+} $name _]_delay_$round $x $y
    incr delayed
  }
  if {![llength $moves] && ![llength $delays]} {
    break
  }
}
global_connect
puts "late clock gates balanced: $raised moved up a level, $delayed clkbuf_8 ahead of their clock pins"

estimate_parasitics -placement

# clock roots
# Each clock mux drives a clkbuf_16 beside it, and that buffer the long wire to the tree's root buffer,
# which the tree builder places at the middle of the sinks. The core_clk mux has one already, the
# trunk's root (flow/clock_trunk.tcl).
# In shift every tree starts from scan_clk, whose net repair buffers as data toward the middle of its
# loads, so the first routed run reached the axi_clk mux over a 2 mm detour, 1.1 ns behind the
# core_clk mux beside it. Every mux within 100 um of the scan_clk port buffer takes that buffer's own
# net instead.
set scan_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
lassign [centre $scan_buffer] scan_x scan_y
set near_scan_buffer {}
foreach inst [$block getInsts] {
  if {![string match u_*_clk_mux/* [$inst getName]] || ![string match *__mux2* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  if {![string match u_core_clk_mux/* [$inst getName]]} {
    insert_buffer -net [[[$inst findITerm X] getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name [lindex [split [$inst getName] /] 0]_root
  }
  if {abs($x - $scan_x) + abs($y - $scan_y) < 100 * $dbu} {
    lappend near_scan_buffer $inst
  }
}
# root wires
# A root buffer whose tree starts more than a repeater span away drives the wire through repeaters.
foreach inst [$block getInsts] {
  if {![string match u_*_clk_mux/*_root* [$inst getName]]} {
    continue
  }
  set root_net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  lassign [centre $inst] rx ry
  lassign [centre [$load getInst]] lx ly
  $load disconnect
  $load connect [trunk::repeat [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] $root_net $rx $ry $lx $ly]
}

foreach inst $near_scan_buffer {
  set pin [$inst findITerm A1]
  $pin disconnect
  $pin connect [[$scan_buffer findITerm X] getNet]
}
global_connect

estimate_parasitics -placement

# front-end capture clock
set mux [$block findInst $::capture_clock_mux]
set capture_buffer [$block findInst fe_capture_clock_buffer]
[$capture_buffer findITerm A] connect [[$mux findITerm X] getNet]
set_dont_touch [get_cells fe_capture_clock_buffer]
set_dont_touch [get_nets fe_capture_clock]

# port budgets on the built tree
# The SDC counts port budgets from the registers' mean clock arrival, which exists only once the tree
# is built, so the constraints are read again here and timing is repaired after that.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FLOW_SDC)

# core_clk branch balance
# Each trunk tap and each clock gate on the trunk roots a tree of its own, which the tree builder
# does not balance against the others. With one trunk each branch from the root is a branch here, and
# its delay stages stand beside the root. A branch whose latest register is early by more than half a
# buffer gets clkbuf_8 stages at its root, one a round, until every branch ends within half a stage
# of the latest branch as it was before the first round, at ss. The target stays fixed, since with
# a moving target a branch pushed just past it made every other branch chase it (run cts-2).
proc branch_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {$::clock_tree eq "one_trunk"} {
      if {[regexp {^core_clk_(gate_)?branch_\d+$} [$inst getName]]} {
        return $inst
      }
      if {[string match *clkp* $cell]} {
        set net [[$inst findITerm CLK] getNet]
        continue
      }
    } elseif {[string match core_clk_tap_* [$inst getName]] || [trunk::on_branch $inst]} {
      return $inst
    } elseif {[trunk::is_gate $inst]} {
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

proc branch_latest {} {
  set latest {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set branch [branch_of [sta::sta_to_db_pin $pin]]
    if {$branch eq "" || ![dict exists $corners slow]} {
      continue
    }
    set time [sta::time_sta_ui [dict get $corners slow]]
    if {![dict exists $latest $branch] || $time > [dict get $latest $branch]} {
      dict set latest $branch $time
    }
  }
  return $latest
}

set step 0.21
set added 0
estimate_parasitics -placement
set natural [branch_latest]
set target [tcl::mathfunc::max {*}[dict values $natural]]
puts "core_clk branches before the balance, latest first: [join [lmap {branch time} [lrange [lsort -stride 2 -index 1 -real -decreasing $natural] 0 9] {format {%s %.3f} [$branch getName] $time}] {, }]"
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set latest [branch_latest]
  set early [dict filter $latest script {branch time} {expr {$target - $time > 0.5 * $step}}]
  if {![dict size $early]} {
    break
  }
  dict for {branch time} $early {
    set pin [expr {[string match *clkp* [[$branch getMaster] getName]] ? "CLK" : "A"}]
    lassign [centre $branch] x y
    insert_ahead [$branch findITerm $pin] [regsub -all {[^A-Za-z0-9]+} [$branch getName] _]_delay_$round $x $y
    incr added
  }
  global_connect
}
set latest [branch_latest]
puts [format "core_clk branch balance: %d branches, %d clkbuf_8 added, latest %.3f to %.3f ns at ss" \
  [dict size $latest] $added [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]]]

# gates on the axi_clk tree
# The tree builder hangs a clock gate that it keeps among the sinks of a tree of its own, beside the
# registers' tree. In tree15-18 the register bank's gate stood two clkbuf_16 stages below axi_clk's
# root buffer, and its 476 registers, three levels below the gate, ended 0.8 ns after the bus's free
# registers at the tree stage, which put axi_clk's mean 0.223 ns after core_clk's, where the balance
# below can only add delay. So a gate on the axi_clk tree whose registers end more than half a stage
# after the clock's free registers at ss moves up a net, one a round, short of the root buffer's own
# net, and a buffer left without a load goes.
proc gates_below {net} {
  set found {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[trunk::is_gate $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      set output [trunk::output_net $inst]
      if {$output ne "NULL"} {
        lappend found {*}[gates_below $output]
      }
    }
  }
  return $found
}

set axi_net [[[lindex [[[$block findBTerm axi_clk] getNet] getITerms] 0] getInst] findITerm X]
set axi_mux [[lindex [lmap iterm [[$axi_net getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set axi_root_net [trunk::output_net [[lindex [clock_loads [[$axi_mux findITerm X] getNet]] 0] getInst]]
set raised 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set free_latest [latest_of [registers_below $axi_root_net 0]]
  set moves {}
  foreach gate [gates_below $axi_root_net] {
    set pin [trunk::clock_input $gate]
    set net [$pin getNet]
    set driver [[$net getFirstOutput] getInst]
    set latest [latest_of [registers_below [trunk::output_net $gate]]]
    if {$net ne $axi_root_net && [is_repeater $driver] && $free_latest ne "" && $latest ne "" &&
        $latest > $free_latest + 0.5 * $step} {
      lappend moves $pin
    }
  }
  if {![llength $moves]} {
    break
  }
  foreach pin $moves {
    set net [$pin getNet]
    $pin disconnect
    $pin connect [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    incr raised
    while {$net ne $axi_root_net && ![llength [clock_loads $net]]} {
      set driver [[$net getFirstOutput] getInst]
      set above [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $above
    }
  }
}
estimate_parasitics -placement
puts [format "axi_clk gates: %d moves up a net, free registers' latest %.3f ns at ss" $raised \
  [latest_of [registers_below $axi_root_net 0]]]

# axi_clk balance
# axi_clk is timed with core_clk both ways, so clock buffers go in at its root, one at a time, while
# its mean insertion at the slow corner is earlier than core_clk's, and a buffer that leaves the
# means further apart than before, axi_clk now late, comes out again. With the first buffer
# measuring the step for the rest, tree15-20 took two, and the second put axi_clk's mean 0.104 ns
# after core_clk's on placement estimates. axi_mux is the clock mux found above.
lassign [centre $axi_mux] x y
set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
set inserted 0
while {$gap > 0 && $inserted < 8} {
  set root_pin [lindex [lmap iterm [[[$axi_mux findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  insert_ahead $root_pin axi_clk_balance_$inserted $x $y
  estimate_parasitics -placement
  set new_gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
  if {-$new_gap > $gap} {
    set buffer [$block findInst axi_clk_balance_$inserted]
    set delayed [[$buffer findITerm X] getNet]
    $root_pin disconnect
    $root_pin connect [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
    break
  }
  incr inserted
  set gap $new_gap
}
global_connect
estimate_parasitics -placement
puts [format "axi_clk balance: %d clock buffers, %.3f ns from core_clk's mean" $inserted \
  [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]]

# front-end lane delays
# Every FE_D lane gets the same chain of dont_touch delay cells ahead of its two capture flops, as
# many as bring the lanes' mean data arrival at the slow corner nearest the capture clock's.
proc lane_offset {port corner} {
  set offsets {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 8 -endpoint_path_count 2 -scenes $corner] {
    set points [get_property $path points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    lappend offsets [expr {$data - [sta::time_sta_ui [$path target_clk_delay]]}]
  }
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

set lanes {}
foreach bterm [$block getBTerms] {
  if {[string match FE_D* [$bterm getName]]} {
    lappend lanes [$bterm getName] [[[lindex [[$bterm getNet] getITerms] 0] getInst] findITerm X]
  }
}
set step 0.0
set added 0
while {$added < 8} {
  set offset [expr {[tcl::mathop::+ {*}[lmap {port pin} $lanes {lane_offset $port slow}]] / ([llength $lanes] / 2)}]
  if {$added > 0} {
    set step [expr {$offset - $last_offset}]
  }
  if {$offset > -0.5 * $step} {
    break
  }
  set cells {}
  foreach {port pin} $lanes {
    set net [$pin getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [centre [[lindex $loads 0] getInst]] x y
    set name [regsub {\[(\d+)\]} $port {_\1}]_delay_$added
    lappend cells [insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name]
  }
  global_connect
  foreach cell $cells {
    set_dont_touch $cell
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
  }
  incr added
  set last_offset $offset
  estimate_parasitics -placement
}
foreach {port pin} $lanes {
  set_dont_touch [get_cells [[$pin getInst] getName]]
  puts [format "front-end lane %s: %d delay cells, data minus clock %.3f ns at ss, %.3f ns at ff" \
    $port $added [lane_offset $port slow] [lane_offset $port fast]]
}

repair_timing_helper
source flow/legalize.tcl
detailed_placement
check_placement -verbose

# insertion at each clock's registers and srams
estimate_parasitics -placement
dict for {clock pins} [::clock_arrival::latencies] {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner values} $times {
    puts [format "clock %s %s: %d sinks, insertion %.3f to %.3f ns, mean %.3f" $clock $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
