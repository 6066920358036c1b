source flow/legalize.tcl

# routing resources
# The SRAM channels and the crowded middle band route with more room held back on the lower layers,
# which halves the detailed router's work there. They are set here, after placement, since the placer
# reads them too and would inflate cells with them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
