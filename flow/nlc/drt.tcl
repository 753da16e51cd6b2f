# Top detailed routing

source flow/nlc/settings.tcl
source flow/common/tree.tcl
open_tree_stage drt grt
source flow/nlc/tree_constraints.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build_dir/drt/drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

estimate_parasitics -global_routing
save_stage [dict merge [clock_figures] [dict create drc_count $violations]]
