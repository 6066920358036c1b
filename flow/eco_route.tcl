source flow/eco_load.tcl
source flow/antenna_repair.tcl
set_thread_count $::env(ECO_THREADS)
eco::start
eco::summary input
set before [eco::snapshot]

# setup, then hold again in case setup repair took delay off a hold path
# On a database that the earlier sessions left with router violations, these repairs stopped in the
# incremental global router (GRT-0703, eco-6 and eco-7). Such a stop is written to the log and the
# stage goes on to route; the final timing report then shows what was left.
if {[catch {repair_timing -setup -setup_margin 0.05} message]} {
  puts "eco: setup repair stopped: $message"
}
if {[catch {eco::repair_hold 0.05} message]} {
  puts "eco: hold repair stopped: $message"
}

eco::legalize_and_reroute $before
eco::summary repaired

# The changed nets are routed incrementally when the func session's route of its own changes reached
# no violation on this database. Otherwise, and whenever the incremental route leaves any, every
# signal wire goes and the whole block is routed again: on route-3 the incremental route stuck at
# 1,250 to 1,340 violations, and the whole route ended at 0 (eco-9).
set func_drvs_file [file dirname $::env(ECO_ODB)]/func.odb.drvs
if {![file exists $func_drvs_file]} {
  error "eco: $func_drvs_file, the func session's router count, is missing"
}
set func_drvs [string trim [read [open $func_drvs_file]]]
if {![string is integer -strict $func_drvs]} {
  error "eco: $func_drvs_file holds no count: $func_drvs"
}
set whole 1
if {$func_drvs == 0} {
  eco::route 10
  if {[catch {detailed_route_num_drvs} drvs]} {
    puts "eco: the router's count cannot be read: $drvs"
    set drvs -1
  }
  puts "eco: incremental route left $drvs violations"
  set whole [expr {$drvs != 0}]
}
if {$whole} {
  eco::unroute
  eco::route
}

# antennas
# The rerouted nets can break antenna rules again. Repair keeps the flow's 30% below each ratio.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas_held -ratio_margin 30
  eco::route
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# fill
# Antenna repair places its diodes without regard to the tie cells' padding, as in the flow, so fill
# and the last check run without padding, as the flow's own fill step does.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
