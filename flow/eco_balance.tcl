source flow/eco_load.tcl
source flow/eco_clock.tcl
set_thread_count $::env(ECO_THREADS)
eco::start
set before [eco::snapshot]

set target [spread [branch_times] "without the tree-stage balance"]

# sram clock pins
# An SRAM whose clock pin is over 95% of sign-off's 150 ps at tt gets a clkbuf_8 beside the pin, so
# that the balance below counts that stage. In eco-11, added after the balance, such buffers made
# core_clk's insertion 12 ps later.
set split 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk0]
  if {[$pin getNet] eq "NULL"} {
    continue
  }
  set pin_slew [eco::slew [get_pins [eco::pin_name $pin]] typical]
  if {$pin_slew <= 0.95 * 0.150} {
    continue
  }
  lassign [eco::beside_pin $pin] x y
  insert_ahead sky130_fd_sc_hd__clkbuf_8 [list $pin] [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_clock \
    [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "eco: %s clock pin %.1f ps at tt, a clkbuf_8 beside it" [$inst getName] [expr {$pin_slew * 1000}]]
  incr split
}
puts "eco: $split SRAM clock pins on their own buffer"

# branch balance
# Each branch whose earliest sink lies more than the budget before the latest gets clkbuf_8 stages
# ahead of its root buffer, where the mux's edge is sharp and a stage takes about 0.2 ns at ss, as
# long as its own latest sink stays within the target. Each round times the stages that the one
# before added, on their pin loads, since their wires are a few tens of microns.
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

# axi_clk balance
# axi_clk is timed with core_clk both ways, and its mean stays within 0.1 ns of core_clk's, so its
# root gets clkbuf_8 stages while it is more than half a stage early.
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
