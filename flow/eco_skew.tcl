source flow/eco_load.tcl
set_thread_count $::env(ECO_THREADS)
eco::start
set before [eco::snapshot]

# core_clk branch balance on extracted wires
# The flow balances the trunk's branches on placement estimates, and once routed the long branch
# wires moved them apart again (route-3: registers 2.884 to 3.744 ns at ss before derating). Each
# branch whose earliest register is more than the skew budget ahead of the latest register gets
# clkbuf_8 stages at its root, as many as bring it within budget without passing the latest.
set budget [expr {0.6 / 1.05 - 0.03}]
set step 0.2

proc branch_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match core_clk_tap_* [$inst getName]] || [string match *clkp* $cell]} {
      return $inst
    }
    if {![regexp {__(clk)?(buf|inv)} $cell]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set early {}
set late {}
set latest 0
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set time [sta::time_sta_ui [dict get $corners slow]]
  set latest [expr {max($latest, $time)}]
  set branch [branch_of [sta::sta_to_db_pin $pin]]
  if {$branch eq ""} {
    continue
  }
  if {![dict exists $early $branch] || $time < [dict get $early $branch]} {
    dict set early $branch $time
  }
  if {![dict exists $late $branch] || $time > [dict get $late $branch]} {
    dict set late $branch $time
  }
}

set sinks {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  dict incr sinks [branch_of [sta::sta_to_db_pin $pin]]
}
set total [tcl::mathop::+ {*}[dict values $sinks]]
set shift 0.0

proc insert_ahead {pin name x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [$pin getNet]
  set delayed [odb::dbNet_create $::block ${name}_clk]
  $delayed setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $delayed
  $pin connect $delayed
}

set added 0
dict for {branch first} $early {
  set last [dict get $late $branch]
  set wanted [expr {int(ceil(($latest - $budget - $first) / $step))}]
  set room [expr {int(floor(($latest - $last) / $step))}]
  set count [expr {min($wanted, $room)}]
  if {$count <= 0} {
    continue
  }
  set pin [$branch findITerm [expr {[string match *clkp* [[$branch getMaster] getName]] ? "CLK" : "A"}]]
  set name [regsub -all {[^A-Za-z0-9]+} [$branch getName] _]
  lassign [eco::centre $branch] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_ahead $pin ${name}_skew_$index $x $y
    incr added
  }
  set shift [expr {$shift + $count * $step * [dict get $sinks $branch] / $total}]
  puts [format "eco: %s %.3f to %.3f ns at ss, %d clkbuf_8 at its root" [$branch getName] $first $last $count]
}
puts [format "eco: core_clk branches against the latest register at %.3f ns, %d clkbuf_8 added" $latest $added]

# axi_clk balance
# axi_clk is timed with core_clk both ways, and the plan balances their mean arrivals, so axi_clk's
# root gets as many clkbuf_8 as make up the estimated rise of core_clk's mean.
set gap [expr {[mean_clock_arrival axi_clk slow] - [mean_clock_arrival core_clk slow] - $shift}]
set count [expr {int(round(-$gap / $step))}]
set axi_port_buffer [[lindex [[[$::block findBTerm axi_clk] getNet] getITerms] 0] getInst]
set axi_mux [[lindex [lmap iterm [[[$axi_port_buffer findITerm X] getNet] getITerms] {
  expr {[string match *__mux2* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}] 0] getInst]
lassign [eco::centre $axi_mux] x y
for {set index 0} {$index < $count} {incr index} {
  set root_pin [lindex [lmap iterm [[[$axi_mux findITerm X] getNet] getITerms] {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" ? $iterm : [continue]}}] 0]
  insert_ahead $root_pin axi_clk_skew_$index $x $y
}
puts [format "eco: core_clk mean up by about %.3f ns, axi_clk mean then %+.3f ns from it at ss, %d clkbuf_8 at its root" \
  $shift $gap [expr {max($count, 0)}]]
global_connect

eco::legalize_and_reroute $before
write_db $::env(ECO_OUTPUT)
