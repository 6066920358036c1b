source flow/legalize.tcl

set block [ord::get_db_block]

# front-end fence
# The fence has kept the pocket's logic together through placement. The tree's buffers join no group,
# and an exclusive fence would keep them out of the pocket whose flops they clock, so it goes here.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source flow/clock_trunk.tcl

# late clock pins
# The tree builder gives macros a tree of their own, which clocks them apart from the registers that
# they talk to. It treats a clock gate's clock pin as a macro's, and moves the registers beside it
# behind a buffer of their own. So every SRAM clock pin, or the clock pin of the gate in front of it,
# and the clock pin of every gate that gets no branch of the trunk (flow/clock_trunk.tcl), leave their
# nets here and join the tree below their old root once it is built (flow/cts.tcl).
set ::late_clock_pins [trunk::late_pins]
foreach entry $::late_clock_pins {
  lassign $entry name pin root
  [[$block findInst $name] findITerm $pin] disconnect
}
puts "clock pins taken off the tree: [llength $::late_clock_pins]"

# gates at the sram clock pins
# A gate in front of an SRAM clock pin stands beside that pin, 8 um out like the pin's address
# buffers, so that its output wire stays short.
set dbu [$block getDbUnitsPerMicron]
foreach name $trunk::sram_gates {
  set gate [$block findInst $name]
  set pin [lindex [lmap iterm [[trunk::output_net $gate] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  lassign [trunk::beside_pin $pin [expr {8 * $dbu}]] x y
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
puts "clock gates moved to their sram clock pins: [llength $trunk::sram_gates]"

# leaves of the small gates
# The tree builder starts every tree with a buffer at its root, which below a gate only adds a stage,
# and it gave 34 registers two levels. A late gate whose registers fill at most four leaves drives
# their leaf buffers itself: the registers are cut at the median into parts of at most 24, each with
# a clkbuf_16 at its middle. The gates with more registers are left to the tree builder.
# A gate with three or four leaves drives them through a clkbuf_16 beside it. The tracking channels'
# word gates drove their four leaves over 0.141 pF of wire in 0.72 ns at ss, with a 0.65 ns slew into
# the leaves, where a clkbuf_16 takes about 0.35 ns. The gate and that buffer count as one stage.
set leaf_size 24
set gates_with_leaves 0
set gates_with_drivers 0
foreach entry $::late_clock_pins {
  set gate [$block findInst [lindex $entry 0]]
  if {![trunk::is_gate $gate]} {
    continue
  }
  set net [trunk::output_net $gate]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [list {*}[trunk::centre $iterm] $iterm] : [continue]}}]
  if {[llength $sinks] < 2} {
    continue
  }
  set parts [list $sinks]
  while {[tcl::mathfunc::max {*}[lmap part $parts {llength $part}]] > $leaf_size} {
    set parts [concat {*}[lmap part $parts {expr {[llength $part] > $leaf_size ? [trunk::halves $part] : [list $part]}}]]
  }
  if {[llength $parts] > 4} {
    continue
  }
  set leaf_net $net
  if {[llength $parts] > 2} {
    lassign [trunk::centre $gate] x y
    set driver [trunk::buffer [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_driver $x $y]
    [$driver findITerm A] connect $net
    set leaf_net [[$driver findITerm X] getNet]
    incr gates_with_drivers
  }
  set index 0
  foreach part $parts {
    lassign [trunk::middle $part] x y
    set leaf [trunk::buffer [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_leaf_$index $x $y]
    [$leaf findITerm A] connect $leaf_net
    foreach point $part {
      [lindex $point 2] disconnect
      [lindex $point 2] connect [[$leaf findITerm X] getNet]
    }
    incr index
  }
  incr gates_with_leaves
}
puts "late clock gates on leaves of their own: $gates_with_leaves, $gates_with_drivers of them through a clkbuf_16"

# front-end capture clock
# The six capture flops are clocked from one buffer right after the fe clock mux, outside the tree.
# The buffer is joined to the mux only after the tree is built, so that the tree builder leaves it
# alone.
set capture_flops {}
foreach inst [$block getInsts] {
  if {[string match u_fe_capture/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend capture_flops $inst
  }
}
# Legalization after placement left two of them just over 50 um from their pins, so each is moved
# back against the core's west edge, in its own row, ahead of the legalization after the tree.
set core_west [[$block getCoreArea] xMin]
foreach inst $capture_flops {
  $inst setLocation [expr {$core_west + 2 * [$block getDbUnitsPerMicron]}] [lindex [$inst getLocation] 1]
}

set x 0
set y 0
set capture_net [odb::dbNet_create $block fe_capture_clock]
foreach inst $capture_flops {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
  }
  set mux [[[$pin getNet] getFirstOutput] getInst]
  if {![string match *__mux2* [[$mux getMaster] getName]]} {
    error "cts: [$inst getName] is clocked from [$mux getName], not from a clock mux"
  }
  set ::capture_clock_mux [$mux getName]
  $pin disconnect
  $pin connect $capture_net
  set box [$inst getBBox]
  incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] fe_capture_clock_buffer]
[$buffer findITerm X] connect $capture_net
$buffer setLocation [expr {$x / [llength $capture_flops]}] [expr {$y / [llength $capture_flops]}]
$buffer setPlacementStatus PLACED

global_connect
puts "capture flops on their own clock buffer: [llength $capture_flops], after $::capture_clock_mux"

# axi_clk and fe_clk muxes
# The tree builder moves a root's driver to the middle of the tree's sinks. It took the axi_clk mux
# 2.2 mm from its port (run route-2), and the port buffer then drove that wire, 64 antenna diodes and
# a mux2_2 through a 1.2 ns slew. In the first layout of the current RTL it took the fe_clk mux 700 um
# from its port, into the front-end pocket, and the mux then drove the wire back to the capture
# flops' clock buffer at the port: 0.25 pF, a 1.97 ns slew and fe_clk insertion of 4.6 ns at ss,
# against 3.0 ns. Both muxes are held beside their ports until the tree is built.
set ::held_clock_muxes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(axi|fe)_clk_mux/} [$inst getName]] && [string match *__mux2* [[$inst getMaster] getName]]} {
    lappend ::held_clock_muxes [$inst getName]
    $inst setPlacementStatus FIRM
  }
}
if {[llength $::held_clock_muxes] != 2} {
  error "cts: [llength $::held_clock_muxes] axi_clk and fe_clk muxes found, not 2"
}

# core_clk trunk and the nets that the tree builder buffers
# CLOCK_TREE=one_trunk builds the distribution from one trunk through the channel (flow/clock_one_trunk.tcl),
# which gives every late clock pin on the core_clk mux a buffer of its own and leaves only the pins
# below other gates for flow/cts.tcl to join. The other clocks' root wires take their repeaters from
# flow/clock_trunk.tcl in either case.
set ::clock_tree [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : "trunk"}]
if {$::clock_tree eq "one_trunk"} {
  source flow/clock_one_trunk.tcl
  set core_root [[[trunk::core_clk_mux] findITerm X] getNet]
  set on_mux [lmap entry $::late_clock_pins {expr {[lindex $entry 2] eq [$core_root getName] ? $entry : [continue]}}]
  one_trunk::build [lmap entry $on_mux {[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]}]
  set ::late_clock_pins [lmap entry $::late_clock_pins {expr {$entry in $on_mux ? [continue] : $entry}}]
  global_connect
  set ::tree_nets [one_trunk::tree_nets]
} elseif {$::clock_tree eq "trunk"} {
  trunk::build
  global_connect
  set ::tree_nets [trunk::tree_nets]
} else {
  error "cts: CLOCK_TREE must be trunk or one_trunk, not '$::clock_tree'"
}
# The tree builder splits -clk_nets at spaces and looks each name up as it stands, so the names go
# joined, not as a Tcl list, whose braces would stay on the escaped ones.
# Dummy loads, which the tree builder adds to even out its branches, slowed the gates' trees by a
# tenth of a nanosecond at ss, and the branch balance after the tree does that work.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -clk_nets [join $::tree_nets " "]]
puts "tree builder nets: [llength $::tree_nets]"
