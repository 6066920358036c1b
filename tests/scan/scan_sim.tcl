#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts "usage: scan_sim.tcl NETLIST CHAINS BUILD_DIR"
  exit 2
}
lassign $argv netlist chains build_dir
foreach path [list $netlist $chains] {
  if {![file exists $path]} {
    puts "SCAN FAIL $path does not exist"
    exit 1
  }
}

# chain description
# chain<TAB>position<TAB>instance<TAB>clock_domain, a header line, one row per scan flop, position 0 at scan_in, lockup latches left out
set length [dict create]
set channel [open $chains]
gets $channel header
if {$header ne "chain\tposition\tinstance\tclock_domain"} {
  puts "SCAN FAIL $chains: header is not chain, position, instance, clock_domain"
  exit 1
}
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  lassign $fields chain position instance domain
  if {[llength $fields] != 4 || ![string is integer -strict $chain] || $chain < 0 || $chain > 7} {
    puts "SCAN FAIL $chains: bad row: $line"
    exit 1
  }
  dict incr length $chain 0
  if {$position != [dict get $length $chain]} {
    puts "SCAN FAIL $chains: chain $chain has position $position where [dict get $length $chain] was due"
    exit 1
  }
  dict incr length $chain
}
close $channel

set plusargs {}
for {set chain 0} {$chain < 8} {incr chain} {
  if {![dict exists $length $chain]} {
    puts "SCAN FAIL $chains: chain $chain is missing"
    exit 1
  }
  lappend plusargs +length$chain=[dict get $length $chain]
}
puts "chain lengths: [dict values [lsort -stride 2 -integer [dict get $length]]]"

# build and run
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
file mkdir $build_dir
set sources [list tests/scan/scan_tb.sv $netlist \
  tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v]
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_tb -o $build_dir/scan_tb.vvp {*}$sources \
    >& $build_dir/build.log}]} {
  puts "SCAN FAIL build, see $build_dir/build.log"
  exit 1
}
catch {exec timeout 600 vvp -n $build_dir/scan_tb.vvp {*}$plusargs >& $build_dir/sim.log}

set channel [open $build_dir/sim.log]
set log [read $channel]
close $channel
puts -nonewline $log
if {![regexp {\nSCAN PASS\n} "\n$log"] || [regexp {SCAN FAIL} $log]} {
  puts "SCAN FAIL, see $build_dir/sim.log"
  exit 1
}
