source flow/legalize.tcl

# guides
# The incremental routes after the repair of global routing keep their overflow
# (flow/global_route.tcl), and with overflow left the database carries no routes for the detailed
# router. The full global route then runs again here on the repaired netlist, with the same
# resources and its iterations to clear the overflow.
if {![grt::have_routes]} {
  set_global_routing_layer_adjustment met1 0.6
  set_global_routing_layer_adjustment met2 0.45
  set_global_routing_layer_adjustment met3 0.2
  set_global_routing_layer_adjustment met4 0.15
  set_routing_layers -signal met1-met4 -clock met3-met4
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_detail_route.rpt
}
