# usage: ODB=db.odb CORNER=ss|ff [SPEF=file.spef] SRAM_VIEWS=build/flow/views openroad -exit scripts/clock_tree.tcl

set core_insertion_limit 3.5
set core_skew_limit 0.6
set fe_insertion_limit 3.0

# At the tree stage core_clk is held to 3.1 ns and 0.25 ns, which leaves room for the 0.16 to 0.27 ns
# that detailed routing added to the long branches of earlier layouts.
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "tree"} {
  set core_insertion_limit 3.1
  set core_skew_limit 0.25
}

# libraries and parasitics
set corner $::env(CORNER)
set cell_libraries {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
if {![dict exists $cell_libraries $corner]} {
  error "clock tree: CORNER must be ss or ff, not '$corner'"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_libraries $corner]
foreach view [lsort [glob $::env(SRAM_VIEWS)/*.lib]] {
  read_liberty $view
}
read_db $::env(ODB)
read_sdc constraints/func.sdc
# Clocks are propagated ahead of the parasitics, which are not estimated on the nets of an ideal clock.
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  # global routing with the flow's layers, timed with the kit's cut resistances, since the platform
  # gives via3 and via4 about a tenth of them
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  source flow/cut_resistance.tcl
  dict for {layer ohms} [cut_resistances $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
  source flow/routing_layers.tcl
  if {[info exists ::env(CLOCK_RULES)] && $::env(CLOCK_RULES)} {
    source flow/clock_rules.tcl
  }
  global_route -allow_congestion -congestion_iterations 30 -verbose
  estimate_parasitics -global_routing
  set parasitics "global-route estimate with the kit's cut resistances"

  # guides of the core_clk distribution below met3, beyond 15 um a pin
  set block [ord::get_db_block]
  set over {}
  set nets 0
  foreach net [$block getNets] {
    if {![regexp {^core_clk_(root|trunk_\d+|branch_\d+|gate_branch_\d+)(_\d+)?(_repeat_\d+|_delay_\d+)*_clk$} [$net getName]]} {
      continue
    }
    incr nets
    set length 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] in {met1 met2}} {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy])}]
      }
    }
    set length [expr {double($length) / [$block getDbUnitsPerMicron]}]
    if {$length > 15.0 * [llength [$net getITerms]]} {
      lappend over [format "%s %.0f um" [$net getName] $length]
    }
  }
  puts [format "clock tree: %d of %d core_clk distribution nets with guides on met1 and met2 beyond 15 um a pin%s" \
    [llength $over] $nets [expr {[llength $over] ? ": [join $over {, }]" : ""}]]
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated placement RC"
}

# The clock edge at which a sink samples, from its setup checks, once for each cell and pin.
proc sampling_edge {pin} {
  global sampling_edges
  set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  if {![info exists sampling_edges($key)]} {
    set sampling_edges($key) ""
    foreach edge [get_timing_edges -from $pin] {
      foreach arc [$edge timing_arcs] {
        if {[$arc role] eq "setup"} {
          set sampling_edges($key) [$arc from_edge_name]
        }
      }
    }
  }
  return $sampling_edges($key)
}

# The register and SRAM clock pins that the clock reaches in this mode. all_registers also lists
# clock pins that are tied off, such as the SRAMs' unused port-1 clocks, and those are left out.
proc sinks {clock_name} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {$clock_name in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      lappend found $pin
    }
  }
  if {[llength $found] == 0} {
    error "clock tree: $clock_name reaches no register"
  }
  return $found
}

# buffer, inverter or neither, once for each master
proc repeater {master} {
  global repeaters
  if {![info exists repeaters($master)]} {
    set cell [get_lib_cells -quiet */$master]
    set repeaters($master) ""
    if {$cell ne "" && [$cell is_buffer]} {
      set repeaters($master) buffer
    } elseif {$cell ne "" && [$cell is_inverter]} {
      set repeaters($master) inverter
    }
  }
  return $repeaters($master)
}

# A sink whose clock net is driven by the port, the clock mux or a clock gate, rather than by a buffer
# or an inverter, has no tree above it. A gate that a tree drives passes it on.
proc unbuffered {pins} {
  set count 0
  foreach pin $pins {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    for {set depth 0} {$driver ne "NULL" && [string match *clkp* [[[$driver getInst] getMaster] getName]] && $depth < 8} {incr depth} {
      set input [[$driver getInst] findITerm CLK]
      set driver [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
    }
    if {$driver eq "NULL" || [repeater [[[$driver getInst] getMaster] getName]] eq ""} {
      incr count
    }
  }
  return $count
}

# Each sink's latency is its late arrival at its sampling edge less that edge's time at the port.
proc insertion {clock_name pins} {
  set clock [get_clocks $clock_name]
  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise_time fall_time
  set latencies {}
  foreach pin $pins {
    set edge [sampling_edge $pin]
    if {$edge eq ""} {
      error "clock tree: [get_full_name $pin] has no setup check"
    }
    set latency [expr {[get_property $pin arrival_max_$edge] - ($edge eq "rise" ? $rise_time : $fall_time)}]
    if {$latency < 0} {
      error [format "clock tree: %s has a latency of %.3f ns on %s" [get_full_name $pin] $latency $clock_name]
    }
    lappend latencies [list $latency [get_full_name $pin]]
  }
  set latencies [lsort -real -index 0 $latencies]
  set total 0.0
  foreach entry $latencies {
    set total [expr {$total + [lindex $entry 0]}]
  }
  lassign [lindex $latencies end] latest latest_pin
  lassign [lindex $latencies 0] earliest earliest_pin
  return [dict create max $latest min $earliest mean [expr {$total / [llength $latencies]}] \
    skew [expr {$latest - $earliest}] latest $latest_pin earliest $earliest_pin]
}

# A sink's sampling edge is counted from the same edge at the port, which holds only while no
# inverter stands in a clock network.
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [repeater [[[$driver getInst] getMaster] getName]] eq "inverter"} {
    error "clock tree: [[$driver getInst] getName] inverts a clock, which this script does not follow"
  }
}

# tree
puts "clock tree: $corner, $parasitics, $::env(ODB)"
set failures {}
foreach clock_name {core_clk axi_clk fe_clk} {
  set pins($clock_name) [sinks $clock_name]
  set count [unbuffered $pins($clock_name)]
  puts [format "clock tree: %s has %d sinks, %d of them unbuffered" $clock_name [llength $pins($clock_name)] $count]
  # A tree builder leaves no large share of sinks on the root or a gate, so such a clock is still
  # ideal in all but name and its latencies mean nothing.
  if {$count > [llength $pins($clock_name)] / 2} {
    lappend failures "no clock tree: $count of [llength $pins($clock_name)] $clock_name sinks hang on the port, the clock mux or a clock gate"
  }
}

# insertion and skew
if {[llength $failures] == 0} {
  puts "clock tree: latency from the clock port to each sink's clock pin, late arrivals with the SDC's derates"
  puts [format "%-9s %9s %9s %9s %9s  %s" clock max min mean skew "latest and earliest sink"]
  foreach clock_name {core_clk axi_clk fe_clk} {
    set results($clock_name) [insertion $clock_name $pins($clock_name)]
    dict with results($clock_name) {
      puts [format "%-9s %9.3f %9.3f %9.3f %9.3f  %s, %s" $clock_name $max $min $mean $skew $latest $earliest]
    }
  }
  puts [format "clock tree: axi_clk mean insertion %.3f ns against core_clk's %.3f ns, %+.3f ns" \
    [dict get $results(axi_clk) mean] [dict get $results(core_clk) mean] \
    [expr {[dict get $results(axi_clk) mean] - [dict get $results(core_clk) mean]}]]

  # The limit holds the spread of late arrivals. STA's own skew between a launching and a capturing
  # register (late launch, early capture, less the common path's pessimism) is wider, and is printed
  # for information over the worst setup path to each core_clk endpoint.
  set pair_skew ""
  foreach path [find_timing_paths -path_delay max -from [get_clocks core_clk] -to [get_clocks core_clk] \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path check_role] ne "setup" || [$path is_gated_clock] || [$path is_latch_check]
        || [string match *clkp* [[[[sta::sta_to_db_pin [$path pin]] getInst] getMaster] getName]]} {
      continue
    }
    set skew [sta::time_sta_ui [$path clk_skew]]
    if {$pair_skew eq "" || $skew > $pair_skew} {
      set pair_skew $skew
      set pair_end [get_full_name [$path pin]]
    }
  }
  if {$pair_skew eq ""} {
    error "clock tree: core_clk has no register-to-register setup path"
  }
  puts [format "clock tree: core_clk register-pair skew as STA times it %.3f ns, at %s, for information" $pair_skew $pair_end]

  if {[dict get $results(core_clk) max] > $core_insertion_limit} {
    lappend failures [format "core_clk insertion %.3f ns, more than %g ns" [dict get $results(core_clk) max] $core_insertion_limit]
  }
  if {[dict get $results(core_clk) skew] > $core_skew_limit} {
    lappend failures [format "core_clk skew %.3f ns, more than %g ns" [dict get $results(core_clk) skew] $core_skew_limit]
  }
  if {[dict get $results(fe_clk) max] > $fe_insertion_limit} {
    lappend failures [format "fe_clk insertion %.3f ns, more than %g ns" [dict get $results(fe_clk) max] $fe_insertion_limit]
  }
}

# parasitics on the clock nets
# A clock net that the parasitics miss, for instance one whose SPEF name the reader cannot resolve, is
# timed with no wire at all after a mere warning, so every such net fails the check.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set section ""
set expected {}
set listed {}
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set expected $section $count
    dict set listed $section 0
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict incr listed $section
    set iterm [$block findITerm $name]
    set bterm [$block findBTerm $name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } elseif {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      error "clock tree: driver $name of the parasitic annotation report is not in the database"
    }
    set driver_net [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[dict exists $clock_nets $driver_net]} {
      if {$section eq "unannotated"} {
        lappend unannotated $driver_net
      } else {
        dict set partial $driver_net {}
      }
    }
  } elseif {$section eq "partially unannotated" && [regexp {^  (\S+)$} $line -> name]} {
    if {[dict exists $partial $driver_net]} {
      dict lappend partial $driver_net $name
    }
  } elseif {[string trim $line] ne ""} {
    error "clock tree: unexpected line in the parasitic annotation report: $line"
  }
}
if {[dict size $expected] != 2 || $expected ne $listed} {
  error "clock tree: the parasitic annotation report lists $listed drivers against its counts $expected"
}
puts [format "clock tree: %d clock nets, %d without parasitics, %d with load pins missing" \
  [dict size $clock_nets] [llength $unannotated] [dict size $partial]]
foreach net $unannotated {
  lappend failures "no parasitics on clock net $net"
}
dict for {net loads} $partial {
  lappend failures "no parasitics on clock net $net to [join $loads {, }]"
}

# verdict
foreach failure $failures {
  puts "clock tree: FAIL $failure"
}
if {[llength $failures]} {
  puts "clock tree: FAIL"
  exit 1
}
puts [format "clock tree: PASS, core_clk within %.1f ns with %.1f ns of skew, fe_clk within %.1f ns" \
  $core_insertion_limit $core_skew_limit $fe_insertion_limit]
