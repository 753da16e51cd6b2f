# Routing settings of the routed-ECO loop test
set_routing_layers -signal $min_routing_layer-$max_routing_layer
