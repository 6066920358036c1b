set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set main_domain core_clk
set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

# clock of each clock port
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}

# A clock pin is followed back to its port through buffers, inverters, clock gates and the functional
# input of its clock mux. The result is the clock's name, whether the pin sees it inverted and whether
# a clock gate stands on the way.
proc clock_of {iterm} {
  upvar 1 clock_of_port clock_of_port
  set inverted 0
  set gated 0
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[dict exists $clock_of_port [$bterm getName]]} {
        return [list [dict get $clock_of_port [$bterm getName]] $inverted $gated]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match *__mux2* $cell]} {
      set input A0
    } elseif {[string match *clkp* $cell]} {
      set input CLK
      set gated 1
    } else {
      set input A
    }
    if {[string match *inv* $cell]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm $input] getNet]
  }
  error "scan: no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops, their clocks and edges
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  lassign [clock_of $clock_pin] clock inverted gated
  dict set flops $inst [dict create clock $clock falling [expr {$falling ^ $inverted}] gated $gated clock_net [$clock_pin getNet]]
}

# synchronizers
# Each stage chain of a synchronizer is one unit, entered at its first stage and left from its last,
# so that no chain end or lockup latch ever follows a first stage.
set units {}
set in_unit {}
foreach module_inst [$block getModInsts] {
  if {![regexp {^(sync_2ff|reset_sync|reset_sync_async)(\$|$)} [[$module_inst getMaster] getName]]} {
    continue
  }
  set members [lmap inst [[$module_inst getMaster] getInsts] {expr {[dict exists $flops $inst] ? $inst : [continue]}}]
  set fed_by_member {}
  foreach inst $members {
    foreach other $members {
      set data [[$inst findITerm D] getNet]
      if {$data ne "NULL" && [[$other findITerm Q] getNet] eq $data} {
        dict set fed_by_member $inst $other
      }
    }
  }
  foreach inst $members {
    if {[dict exists $fed_by_member $inst]} {
      continue
    }
    set stages [list $inst]
    while {1} {
      set next ""
      dict for {later earlier} $fed_by_member {
        if {$earlier eq [lindex $stages end]} {
          set next $later
        }
      }
      if {$next eq ""} {
        break
      }
      lappend stages $next
    }
    if {[llength $stages] < 2} {
      error "scan: [$inst getName] heads no synchronizer stage chain"
    }
    lappend units $stages
    lappend in_unit {*}$stages
  }
}
set synchronizers [llength $units]
dict for {inst info} $flops {
  if {$inst ni $in_unit} {
    lappend units [list $inst]
  }
}

# A serpentine through bands of the core orders units by location.
set band [expr {50 * $dbu}]
proc serpentine {unit_list} {
  upvar 1 band band
  set keyed {}
  foreach unit $unit_list {
    lassign [centre [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# chain heads and tails
# Each chain starts and ends on the ungated main-domain flop nearest its port, so that the port
# registers sit at their pins. A gated flop drawn there would stretch its gate's tree to the pin.
set main_units {}
set segments {}
foreach unit $units {
  set clock [dict get $flops [lindex $unit 0] clock]
  if {$clock eq $main_domain} {
    lappend main_units $unit
  } else {
    dict lappend segments $clock $unit
  }
}
set free_heads [lmap unit $main_units {expr {[llength $unit] == 1 && ![dict get $flops [lindex $unit 0] gated] ? [lindex $unit 0] : [continue]}}]
proc nearest_flop {port} {
  upvar free_heads candidates
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach inst $candidates {
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set candidates [lsearch -all -inline -exact -not $candidates $best]
  return $best
}
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend heads [nearest_flop "scan_in\[$chain\]"]
  lappend tails [nearest_flop "scan_out\[$chain\]"]
}
set ends [concat $heads $tails]
set main_units [lmap unit $main_units {expr {[lindex $unit 0] in $ends ? [continue] : $unit}}]

# other clock domains
# Each other domain is one segment, its rising-edge flops first in location order and its
# falling-edge flops after them, spliced in next to the nearest main-domain unit.
set sequence [serpentine $main_units]
dict for {clock segment} $segments {
  set rising {}
  set falling {}
  foreach unit [serpentine $segment] {
    if {[dict get $flops [lindex $unit 0] falling]} {
      lappend falling $unit
    } else {
      lappend rising $unit
    }
  }
  set segment [concat $rising $falling]
  lassign [centre [lindex $segment 0 0]] x y
  set best 0
  set best_distance ""
  for {set i 0} {$i < [llength $sequence]} {incr i} {
    set unit [lindex $sequence $i]
    if {[llength $unit] != 1 || [dict get $flops [lindex $unit 0] clock] ne $main_domain} {
      continue
    }
    lassign [centre [lindex $unit 0]] ux uy
    set distance [expr {abs($ux - $x) + abs($uy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  set sequence [linsert $sequence [expr {$best + 1}] {*}$segment]
}

# cuts
# The sequence is cut into chain bodies of nearly equal length, only between two flops that are not
# part of a synchronizer. A cut between two main-domain flops needs no lockup latch, but the axi_clk
# registers lie together, and a cut held back to the main domain once ran past them to a chain of
# 1,664 flops beside one of 963.
set total [expr {[dict size $flops]}]
set bodies {}
set body {}
set length 0
set done 0
for {set i 0} {$i < [llength $sequence]} {incr i} {
  set unit [lindex $sequence $i]
  lappend body $unit
  incr length [llength $unit]
  set chain [llength $bodies]
  set due [expr {round(double($total) * ($chain + 1) / $chain_count) - 2 * ($chain + 1) - $done}]
  set next [lindex $sequence [expr {$i + 1}]]
  set plain [expr {[llength $unit] == 1}]
  set next_plain [expr {[llength $next] == 1}]
  if {$chain < $chain_count - 1 && $length >= $due && $plain && $next_plain} {
    lappend bodies $body
    incr done $length
    set body {}
    set length 0
  }
}
lappend bodies $body

# scan enable
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_en_net getITerms] {
  if {[string match *buf* [[[$iterm getInst] getMaster] getName]]} {
    set scan_en_net [[[$iterm getInst] findITerm X] getNet]
  }
}
dict for {inst info} $flops {
  [$inst findITerm SCE] connect $scan_en_net
}

# stitching
# A lockup latch, clocked by the flop before it and open while that clock is low, is placed wherever
# a chain passes to another clock or from a rising-edge to a falling-edge flop.
set latches 0
set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock_domain"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set from_net [[[lindex [[$in_port getNet] getITerms] 0] getInst] findITerm X]
  set from_net [$from_net getNet]
  set previous ""
  set order [concat [list [lindex $heads $chain]] {*}[lindex $bodies $chain] [list [lindex $tails $chain]]]
  set position 0
  foreach inst $order {
    set info [dict get $flops $inst]
    if {$previous ne ""} {
      set before [dict get $flops $previous]
      if {[dict get $before clock] ne [dict get $info clock] || (![dict get $before falling] && [dict get $info falling])} {
        set name scan_lockup_${chain}_$latches
        set latch [odb::dbInst_create $block $latch_master $name]
        [$latch findITerm D] connect $from_net
        [$latch findITerm GATE_N] connect [dict get $before clock_net]
        set from_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $from_net
        lassign [centre $previous] x1 y1
        lassign [centre $inst] x2 y2
        $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
        $latch setPlacementStatus PLACED
        incr latches
      }
    }
    [$inst findITerm SCD] connect $from_net
    set from_net [[$inst findITerm Q] getNet]
    if {$from_net eq "NULL"} {
      set from_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $from_net
    }
    puts $table "$chain\t$position\t[$inst getName]\t[dict get $info clock]"
    incr position
    set previous $inst
  }

  # scan_out through its port buffer, in place of the tie that the RTL leaves there
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match *conb* [[$tie getMaster] getName]] && [llength [lmap pin [$tie getITerms] {expr {[$pin getNet] ne "NULL" && [$pin isOutputSignal] ? $pin : [continue]}}]] == 0} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_${chain}_port_buffer]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm X] connect $out_net
  set box [$out_port getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: $position flops"
}
close $table
puts "scan: [dict size $flops] flops in $chain_count chains, $synchronizers synchronizer units, $latches lockup latches"
