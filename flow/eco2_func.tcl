source flow/eco_load.tcl
source flow/eco_clock.tcl
set_thread_count $::env(ECO_THREADS)
eco::start
eco::summary input
set before [eco::snapshot]

set target [spread [branch_times] "after the distribution reroute"]

# branches under the rerouted distribution nets, or every branch after the fourth attempt's rework
set moved [split [string trim [read [open $::env(ECO2_MOVED)]]] \n]
set every [expr {$::env(ECO2_SKEW) == 1}]
set roots {}
dict for {branch pair} [branch_times] {
  set root [root_of $branch]
  set net [[$root findITerm X] getNet]
  if {!$every && [$net getName] ni $moved} {
    continue
  }
  lassign $pair first last
  if {[dict exists $roots $root]} {
    lassign [dict get $roots $root] earlier later
    set first [expr {min($first, $earlier)}]
    set last [expr {max($last, $later)}]
  }
  dict set roots $root [list $first $last]
}
puts "eco: [dict size $roots] branch buffers drive the [llength $moved] rerouted distribution nets"

# balance at the roots
# A branch moved off met2 arrives earlier. Its branch buffer gets clkbuf_8 stages ahead of it while
# its earliest sink lies more than the budget before the latest and its own latest sink stays 0.05 ns
# within the latest. A stage is costed here at 0.25 ns, since the 0.2 ns that it takes on pin loads
# alone moved the latest core_clk sink from 3.721 to 3.798 ns once routed (eco-24, clock tree script
# at ss).
set budget 0.30
set step 0.25
set added 0
dict for {root pair} $roots {
  lassign $pair first last
  set wanted [expr {int(ceil(($target - $budget - $first) / $step))}]
  set room [expr {int(floor(($target - 0.05 - $last) / $step))}]
  set stages [expr {min($wanted, $room)}]
  puts [format "eco: %s sinks %.3f to %.3f ns at ss, %d clkbuf_8" [$root getName] $first $last [expr {max($stages, 0)}]]
  if {$stages <= 0} {
    continue
  }
  lassign [eco::centre $root] x y
  for {set index 0} {$index < $stages} {incr index} {
    insert_ahead sky130_fd_sc_hd__clkbuf_8 [list [$root findITerm A]] [$root getName]_layer_$index $x $y
  }
  incr added $stages
}
set latest [spread [branch_times] "balanced"]
puts [format "eco: %d clkbuf_8 at the roots of rerouted branches, latest %.3f ns at ss against %.3f" $added $latest $target]
if {$latest > $target + 0.001} {
  error "eco: the balance moved the latest core_clk arrival from $target to $latest ns"
}

# axi_clk balance
# axi_clk is timed with core_clk both ways, and its mean stays within 0.1 ns of core_clk's, so its
# root gets clkbuf_8 stages while it is more than 0.1 ns early.
set axi_mux [[lindex [loads_of [[$block findBTerm axi_clk] getNet]] 0] getInst]
if {![regexp {__mux2} [[$axi_mux getMaster] getName]]} {
  set axi_mux [[lindex [loads_of [[$axi_mux findITerm X] getNet]] 0] getInst]
}
lassign [eco::centre $axi_mux] x y
set inserted 0
while {$inserted < 8 && [mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow] > 0.1} {
  insert_ahead sky130_fd_sc_hd__clkbuf_8 [loads_of [[$axi_mux findITerm X] getNet]] axi_clk_layer_$inserted $x $y
  incr inserted
}
puts [format "eco: axi_clk root, %d clkbuf_8, its mean %+.3f ns from core_clk's at ss" $inserted \
  [expr {[mean_clock_arrival axi_clk slow] - [mean_clock_arrival core_clk slow]}]]

proc sink_arrival {name} {
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    if {[get_full_name $pin] eq $name} {
      return [format %.3f [sta::time_sta_ui [dict get $corners slow]]]
    }
  }
  return nan
}

# sram clock pins
# An SRAM clock pin over 95% of sign-off's 150 ps at tt leaves its leaf net for a leaf of its own: a
# buffer of the leaf driver's size beside the pin, fed from the leaf driver's input, so that the
# pin gains a sharp edge without a stage.
set split 0
foreach pin [$block getITerms] {
  set inst [$pin getInst]
  if {![[$inst getMaster] isBlock] || [[$pin getMTerm] getName] ni {clk0 clk1} || [$pin getNet] eq "NULL"} {
    continue
  }
  set name [get_full_name [get_pins [eco::pin_name $pin]]]
  set pin_slew [eco::slew [get_pins $name] typical]
  if {$pin_slew <= 0.95 * 0.150} {
    continue
  }
  set leaf [[[$pin getNet] getFirstOutput] getInst]
  if {![regexp {__clkbuf_} [[$leaf getMaster] getName]]} {
    puts "eco: $name [format %.1f [expr {$pin_slew * 1000}]] ps at tt stays, its leaf [$leaf getName] is no clock buffer"
    continue
  }
  set arrival [sink_arrival $name]
  lassign [eco::beside_pin $pin] x y
  set sram_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set buffer_name [regsub -all {[^A-Za-z0-9]+} [$inst getName]_[[$pin getMTerm] getName] _]_leaf
  insert_ahead [[$leaf getMaster] getName] [list $pin] $buffer_name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set buffer [$block findInst $buffer_name]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  $inst setDoNotTouch $sram_held
  puts [format "eco: %s %.1f ps at tt on %s, on a %s of its own" $name [expr {$pin_slew * 1000}] \
    [$leaf getName] [[$leaf getMaster] getName]]
  puts "eco:   its core_clk arrival at ss $arrival ns before, [sink_arrival $name] ns on pin loads"
  incr split
}
puts "eco: $split SRAM clock pins on a leaf of their own"
set latest [spread [branch_times] "with the SRAM leaves"]
if {$latest > $target + 0.001} {
  puts [format "eco: the SRAM leaves moved the latest core_clk arrival from %.3f to %.3f ns on pin loads" $target $latest]
}

# sram address and mask pins
# At the pin's 6.9 fF and ss no buffer edge is within 0.06 ns by the macro's 10-90% measure once a few
# fF of wire are added (buf_12 0.056 ns with none, 0.065 ns with 4 fF), while an inv_16 fed from an
# inv_8 gives 0.045 to 0.056 ns with up to 6 fF. Each pin over 0.054 ns gets that pair beside it,
# behind the buffer that drives it now.
set paired 0
set pairs {}
set worst 0.0
foreach pin [get_pins -quiet {u_*/u_sram/addr0[*] u_*/u_sram/wmask0[*]}] {
  set pin_slew [eco::slew $pin slow]
  set worst [expr {max($worst, $pin_slew)}]
  if {$pin_slew <= 0.054} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _]
  lassign [eco::beside_pin $iterm] x y
  set first [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_8] ${name}_pair_a]
  set second [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_16] ${name}_pair_b]
  foreach cell [list $first $second] {
    set master [$cell getMaster]
    $cell setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
  }
  set middle [odb::dbNet_create $block ${name}_pair_a_net]
  set driven [odb::dbNet_create $block ${name}_pair_b_net]
  set sram [$iterm getInst]
  set sram_held [$sram isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $sram setDoNotTouch 0
  $net setDoNotTouch 0
  [$first findITerm A] connect $net
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $driven
  $iterm disconnect
  $iterm connect $driven
  $sram setDoNotTouch $sram_held
  $net setDoNotTouch $net_held
  lappend pairs $first $second $middle $driven
  incr paired
}
puts [format "eco: sram address and mask pins, worst %.4f ns at ss, %d inverter pairs added" $worst $paired]

# The pairs join their supplies, which global_connect skips on dont_touch cells, and are then kept
# from repair as the flow keeps the buffers at these pins.
global_connect
foreach object $pairs {
  $object setDoNotTouch 1
}

# hold
# The margin keeps hold at or above release 1.3's worst (+0.076 ns at ff): with 0.05 ns, the balance
# stages left u_corr_bank/group[2].lane[15] at +0.069 ns in eco-27, and repair added nothing.
eco::repair_hold 0.08

eco::legalize_and_reroute $before
eco::summary repaired

eco::route 10
if {[catch {detailed_route_num_drvs} drvs]} {
  puts "eco: the router's count cannot be read: $drvs"
  set drvs -1
}
puts "eco: func session's route left $drvs violations"
set file [open $::env(ECO_OUTPUT).drvs w]
puts $file $drvs
close $file
write_db $::env(ECO_OUTPUT)
