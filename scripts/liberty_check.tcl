# usage: ROLE=block|model CORNER=ss|ff VIEWS=build/views WORK=dir [LIBERTY=file.lib]
#   SRAM_VIEWS=build/flow/views sta -exit scripts/liberty_check.tcl
# The block role times the hand-off netlist with its SPEF and keeps the figures in WORK. The model
# role times the Liberty model in a wrapper under the same constraints and compares the two.

set tolerance 0.005

set role $::env(ROLE)
set corner $::env(CORNER)
set corners {ss ss_100C_1v60 ff ff_n40C_1v95}
if {![dict exists $corners $corner] || $role ni {block model}} {
  error "liberty check: ROLE must be block or model and CORNER ss or ff, not '$role' and '$corner'"
}
set pvt [dict get $corners $corner]
set top columbine_dcr
set netlist $::env(VIEWS)/$top.v
set spef $::env(VIEWS)/${top}_$pvt.spef
set sdc $::env(VIEWS)/${top}_func_$pvt.sdc
set model $::env(VIEWS)/${top}_$pvt.lib
if {[info exists ::env(LIBERTY)] && $::env(LIBERTY) ne ""} {
  set model $::env(LIBERTY)
}
set block_figures $::env(WORK)/block_$corner.txt
foreach file [list $netlist $spef $sdc $model] {
  if {![file exists $file]} {
    error "liberty check: there is no $file"
  }
}

# compared ports, by the clock of their registers
set inputs {
  fe_clk {FE_D[0] FE_D[1] FE_D[2]}
  axi_clk {s_axi_awaddr[2] s_axi_awvalid s_axi_wdata[0] s_axi_wdata[31] s_axi_wstrb[3] s_axi_araddr[11] s_axi_arvalid s_axi_rready}
}
set outputs {
  axi_clk {s_axi_rdata[*]}
  core_clk {wake_irq}
}

# The model is made with ideal port transitions, since its arcs are scalars that no input slew can
# move, so both sides are timed without the constraints' driving cells.
set channel [open $sdc r]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\M}]
close $channel
if {[lsearch -regexp $lines {^[^#]*set_driving_cell}] >= 0} {
  error "liberty check: $sdc sets a driving cell other than on a line of its own"
}
file mkdir $::env(WORK)
set timed_sdc $::env(WORK)/func_${pvt}_without_drivers.sdc
set channel [open $timed_sdc w]
puts $channel [join $lines \n]
close $channel

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$pvt.lib
foreach view [lsort [glob $::env(SRAM_VIEWS)/*.lib]] {
  read_liberty $view
}

# The figures that a Liberty model holds, in ns: at each input the setup and hold requirement against
# each capture edge, the worst over its registers, and at each output the late and early arrival
# after the launching clock edge at the pin. Each input is launched with no external delay at the
# capture edge, which keeps setup and hold a cycle apart. The model has no derates, since
# write_timing_model sets them aside.
proc figures {inputs outputs} {
  set edges {^ rise v fall}
  unset_timing_derate
  set found {}
  dict for {clock ports} $inputs {
    if {[llength [get_ports $ports]] != [llength $ports]} {
      error "liberty check: not every one of $ports is a port"
    }
    foreach port [get_ports $ports] {
      set before [dict size $found]
      foreach {launch edge_option} {rise {} fall -clock_fall} {
        set_input_delay 0 -clock $clock {*}$edge_option $port
        set launch_time [sta::time_sta_ui [[get_clocks $clock] time $launch]]
        foreach {check side} {setup max hold min} {
          set ends [find_timing_paths -${launch}_from [get_clocks $clock] -through $port -path_delay $side \
            -group_path_count 10000 -endpoint_path_count 8]
          foreach end $ends {
            set edge [$end target_clk_edge]
            if {![$end is_check] || [dict get $edges [$edge transition]] ne $launch} {
              continue
            }
            set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch_time}]
            set latency [sta::time_sta_ui [$end target_clk_delay]]
            set margin [sta::time_sta_ui [$end margin]]
            set value [expr {$check eq "setup" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
            set key [list $check [get_full_name $port] "[get_name [$edge clock]] $launch"]
            if {![dict exists $found $key] || $value > [dict get $found $key]} {
              dict set found $key $value
            }
          }
        }
      }
      if {[dict size $found] == $before && $::role eq "block"} {
        error "liberty check: no check is reached from [get_full_name $port]"
      }
    }
  }
  dict for {clock ports} $outputs {
    if {![llength [get_ports $ports]]} {
      error "liberty check: no port matches $ports"
    }
    foreach port [get_ports $ports] {
      foreach {label side} {late max early min} {
        set ends [find_timing_paths -rise_from [get_clocks $clock] -to $port -path_delay $side]
        if {[llength $ends]} {
          dict set found [list "clock-to-output $label" [get_full_name $port] "$clock rise"] \
            [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        } elseif {$::role eq "block"} {
          error "liberty check: no $label path from $clock reaches [get_full_name $port]"
        }
      }
    }
  }
  return $found
}

# block
if {$role eq "block"} {
  read_verilog $netlist
  link_design $top
  read_sdc $timed_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set found [figures $inputs $outputs]
  set channel [open $block_figures w]
  puts $channel [list $pvt $netlist $spef $sdc $found]
  close $channel
  puts "liberty check: [dict size $found] figures of the block at $pvt written to $block_figures"
  exit 0
}

# model in a wrapper with the block's ports
if {![file exists $block_figures]} {
  error "liberty check: there are no block figures at $block_figures"
}
set channel [open $block_figures r]
lassign [read $channel] block_pvt block_netlist block_spef block_sdc block
close $channel
if {$block_pvt ne $pvt} {
  error "liberty check: $block_figures holds the block at $block_pvt"
}

set declarations {}
set ports {}
set channel [open $netlist r]
while {[gets $channel line] >= 0 && ![regexp {^\s*wire\M} $line]} {
  if {[regexp {^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction port]} {
    lappend declarations [string trim $line]
    lappend ports $port
  }
}
close $channel
set wrapper $::env(WORK)/${top}_model_$corner.v
set channel [open $wrapper w]
puts $channel "module ${top}_model ([join $ports {, }]);"
foreach declaration $declarations {
  puts $channel "  $declaration"
}
puts $channel "  $top u_block ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $model
read_verilog $wrapper
link_design ${top}_model
read_sdc $timed_sdc
set_propagated_clock [all_clocks]
set found [figures $inputs $outputs]

# comparison
# write_timing_model keeps only the late clock-to-output, so the early one is shown and not judged.
puts "liberty check: $pvt, block $block_netlist with $block_spef, model $model, constraints $sdc"
puts [format "liberty check: %-22s %-18s %-11s %8s %8s %8s" figure port "clock edge" block model "model-block"]
set failures 0
set count 0
set worst 0.0
set early 0.0
foreach key [lsort -unique [concat [dict keys $block] [dict keys $found]]] {
  lassign $key figure port edge
  if {![dict exists $block $key] || ![dict exists $found $key]} {
    set missing [expr {[dict exists $block $key] ? "the model" : "the block"}]
    puts [format "liberty check: %-22s %-18s %-11s FAIL, missing in %s" $figure $port $edge $missing]
    incr failures
    incr count
    continue
  }
  set difference [expr {[dict get $found $key] - [dict get $block $key]}]
  if {$figure eq "clock-to-output early"} {
    set verdict " not judged"
    set early [expr {max($early, $difference)}]
  } elseif {abs($difference) > $tolerance} {
    set verdict " FAIL"
    incr failures
    incr count
  } else {
    set verdict ""
    set worst [expr {max($worst, abs($difference))}]
    incr count
  }
  puts [format "liberty check: %-22s %-18s %-11s %8.3f %8.3f %+8.3f%s" $figure $port $edge \
    [dict get $block $key] [dict get $found $key] $difference $verdict]
}
puts [format "liberty check: the model's early clock-to-output is up to %.1f ps later than the block's" [expr {$early * 1000}]]
if {$count == 0} {
  puts "liberty check: FAIL, no figure was compared"
  exit 1
}
if {$failures} {
  puts [format "liberty check: FAIL on %d of %d figures, which are missing or more than %.0f ps apart" \
    $failures $count [expr {$tolerance * 1000}]]
  exit 1
}
puts [format "liberty check: PASS, %d figures within %.0f ps, the largest difference %.1f ps" \
  $count [expr {$tolerance * 1000}] [expr {$worst * 1000}]]
