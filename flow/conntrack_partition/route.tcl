# a tenth of the tracks is held back, not a quarter, since a quarter sent the clock and the long
# nets round the macro row (340 ps at global routing)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.1
