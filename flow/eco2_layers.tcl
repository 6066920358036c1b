source flow/eco_load.tcl
source flow/antenna_repair.tcl
source scripts/clock_distribution.tcl
source flow/eco2_lift.tcl
set_thread_count $::env(ECO_THREADS)

# lowered distribution nets
set mux [distribution::mux $block core_clk]
if {$mux eq "NULL"} {
  error "eco: no clock mux on core_clk"
}
set distribution [distribution::nets $mux $distribution::default_cells]
set lowered {}
puts "eco: core_clk distribution, [llength $distribution] nets"
foreach net $distribution {
  if {[$net getWire] eq "NULL"} {
    error "eco: distribution net [$net getName] has no wire"
  }
  if {[low_length $net] > [allowance $net]} {
    lappend lowered $net
    puts [format "eco: before %s li1 to met5 %s um" [$net getName] [join [layer_row $net] /]]
  }
}
puts "eco: [llength $lowered] distribution nets with wire on li1 to met2 beyond their pin access"
# A layout whose distribution keeps to met3 and met4 passes through unchanged.
set moved_nets {}
if {[llength $lowered]} {
  # Cells and nets marked dont_touch cannot have their wires taken, so the marks are lifted until the
  # end.
  set held {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }

  remove_fillers
  check_placement
  set signatures_before [wire_signatures]
  foreach net $lowered {
    puts [format "eco: %s, %.0f um of guides moved to met3 and met4" [$net getName] [lift $net]]
    odb::dbWire_destroy [$net getWire]
  }
  eco::route

  # antennas
  # Antenna repair routes each net that gains a diode again in the global router, which lowers a lifted
  # run once more (core_clk_branch_0_0_clk in eco-24), so such runs are lifted again and routed.
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas_held -ratio_margin 30
    foreach net $lowered {
      set length [lift $net]
      if {$length > 0} {
        puts [format "eco: antenna round %d, %s, %.0f um of guides moved to met3 and met4 again" $round [$net getName] $length]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    eco::route
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco2_antennas.log

  foreach net $lowered {
    puts [format "eco: after %s li1 to met5 %s um" [$net getName] [join [layer_row $net] /]]
  }
  # nets that the router moved besides the lowered ones
  set moved_nets {}
  dict for {name signature} [wire_signatures] {
    if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $signature} {
      if {[$block findNet $name] ni $lowered} {
        lappend moved_nets $name
      }
    }
  }
  puts "eco: the router rerouted [llength $moved_nets] other nets"

  set still 0
  foreach net $distribution {
    if {[$net getWire] eq "NULL" || [low_length $net] > [allowance $net]} {
      incr still
      puts "eco: [$net getName] still over its pin access on li1 to met2"
    }
  }
  puts "eco: distribution layers, $still of [llength $distribution] nets over their pin access"

  foreach object $held {
    $object setDoNotTouch 1
  }
}
set file [open $::env(ECO_OUTPUT).nets w]
puts $file [join $moved_nets \n]
close $file
set file [open $::env(ECO_OUTPUT).moved w]
puts $file [join [lmap net $lowered {$net getName}] \n]
close $file
write_db $::env(ECO_OUTPUT)
