# the flow's settings with signal routing allowed on met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export KEEPOUT_SIZE = 300
export MACRO_SPACING = 60
