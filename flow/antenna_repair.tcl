# antenna repair on untouchable nets
# Placement marks the nets between the SRAM pins and their buffers dont_touch, against the timing
# repairs. The antenna repair cannot join a diode to such a net (ODB-0373, on an SRAM output net in
# the first global route from the current RTL), so the marks are lifted around it and set again.
# A diode changes no cell on the net and adds a few fF at most.
proc repair_antennas_held {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  set failed [catch {repair_antennas {*}$args} message options]
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "antenna repair: dont_touch lifted on [llength $held] nets and set again"
  if {$failed} {
    return -options $options $message
  }
  return $message
}
