# Routing settings of the slice's routed ECO, as in grt.tcl; read by its stages and by
# each round of their repair (flow/common/eco_round.tcl)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$max_routing_layer 0.1
