namespace eval distribution {
  variable buffer_masters {__(clkbuf|clkinv|clkinvlp|buf|bufbuf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+)_[0-9]+$}
  variable default_cells {^core_clk_(root$|trunk_|branch_|gate_branch_)|_delay_[0-9]+$}
}

proc distribution::loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc distribution::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the clock mux within four buffers of the port, or NULL
proc distribution::mux {block port_name} {
  variable buffer_masters
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return NULL
  }
  set net [$port getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next NULL
    foreach iterm [loads $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {__mux2} $master]} {
        return [$iterm getInst]
      }
      if {[regexp $buffer_masters $master]} {
        set next [output_net [$iterm getInst]]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return NULL
}

# The walk goes on from the mux's output through each buffer or inverter whose instance name matches
# the pattern. Any other cell ends it, so the nets into the taps, the clock gates, the level and leaf
# buffers and the tree builder's buffers are the last ones taken.
proc distribution::nets {mux pattern} {
  variable buffer_masters
  set root [output_net $mux]
  if {$root eq "NULL"} {
    return {}
  }
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![regexp $buffer_masters [[$inst getMaster] getName]] || ![regexp $pattern [$inst getName]]} {
        continue
      }
      set next [output_net $inst]
      if {$next ne "NULL" && $next ni $found} {
        lappend found $next
        lappend queue $next
      }
    }
  }
  return $found
}

# routed segments as {layer x1 y1 x2 y2} in database units
proc distribution::segments {net} {
  set result {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points [dict create]
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set previous [dict get $points [$decoder getJunctionValue]]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points [$decoder getJunctionId] $point
      if {$previous ne {} && $point ne $previous} {
        lappend result [list [[$decoder getLayer] getName] {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  return $result
}

# wire length by layer, in database units
proc distribution::layer_lengths {net} {
  set lengths [dict create]
  foreach segment [segments $net] {
    lassign $segment layer x1 y1 x2 y2
    dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $lengths
}
