# Top global routing

source flow/nlc/settings.tcl
source flow/common/tree.tcl
open_tree_stage grt cts_repair
source flow/nlc/tree_constraints.tcl

# Take the tree's non-default rules off its nets. The router otherwise drops them one net at
# a time, each after a full round of overflow iterations, which did not end in 30 minutes.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# Keep 8 % of each layer back, not the usual 25 %. The slices block M1 to M6, so every route
# along the die runs in the strip's 15 um, and at 25 % the router left about 4,200 overflows on
# M2, M4 and M6 (most of them in the strip under u_slice_4), and at 10 % six after repair.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.08
global_route -congestion_report_file $build_dir/grt/congestion.rpt -allow_congestion

# Repair what the routed wires' parasitics show, and route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_vt_swap
if {[sta::worst_slack_cmd max] < 0} {
    allow_slvt
    repair_timing -setup
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
check_placement
utl::redirectStringBegin
set failed [catch {global_route -end_incremental -congestion_report_file $build_dir/grt/congestion.rpt -allow_congestion -verbose} message]
set report [utl::redirectStringEnd]
puts $report
if {$failed} {
    error $message
}

estimate_parasitics -global_routing
save_stage [dict merge [clock_figures] [dict create overflow [routing_overflow $report]]]
