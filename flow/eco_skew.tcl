source flow/eco_load.tcl
source flow/eco_clock.tcl
set_thread_count $::env(ECO_THREADS)
eco::start
set before [eco::snapshot]

# The core_clk tree is rebalanced on the routed wires, ahead of every repair, in two sessions. At
# the tree stage the flow balanced its branches on placement estimates and put each delay buffer at
# the far end of its branch wire, where the input slew is slowest. Once routed, tap 3_3's single
# delay buffer took 1.26 ns, and core_clk reached 3.987 ns with 0.802 ns of skew at ss on the
# hand-off parasitics (eco-12). This session takes those buffers and the clock port buffers out,
# and the next one balances the branches at their roots on the wires that this one routes.
set routed [branch_times]
set latest [spread $routed "as routed"]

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

# late taps onto the mux
# A tap that needed no balance buffer at the tree stage and ends within 0.3 ns of the latest sink
# sets the insertion once the balance buffers are gone. Its branch buffer leaves the quarter feed
# for the clock mux, which saves the feed's stage, about 0.4 ns at ss.
set mux_net [[[lindex [loads_of [[$block findBTerm core_clk] getNet]] 0] getInst] findITerm X]
set mux_net [$mux_net getNet]
dict for {branch pair} $routed {
  set name [$branch getName]
  if {![regexp {^core_clk_tap_\d+_\d+$} $name] || [$block findInst ${name}_delay_0] ne "NULL"
      || [lindex $pair 1] < $latest - 0.3} {
    continue
  }
  set root [root_of $branch]
  set input [$root findITerm A]
  set feed [[[$input getNet] getFirstOutput] getInst]
  if {![string match core_clk_trunk_* [$feed getName]]} {
    continue
  }
  $input disconnect
  $input connect $mux_net
  puts [format "eco: %s, latest sink %.3f ns at ss, moved from %s onto the clock mux" [$root getName] [lindex $pair 1] [$feed getName]]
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
global_connect

eco::legalize_and_reroute $before

# The next session balances on these clock nets as extracted, so they are routed here.
eco::route 10
write_db $::env(ECO_OUTPUT)
