# Reserves speed up detailed routing, but every net of the SRAM channel
# leaves through its west end, where Metal3 and Metal5 were full at 0.05.
# Those two layers therefore keep no reserve.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_routing_layers -signal Metal2-Metal5
