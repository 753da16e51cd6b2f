# Slice global routing

source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
open_tree_stage grt cts_repair

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Keep part of M2 for pin access. With a flat 0.25, detailed routing ended its first pass
# with 25,927 violations, 16,668 of them on M2, while M4 and M6 carried 15 % and 1 % of the
# demand (slice run 4); 0.5 on M2, 0.35 on M3 and 0.15 above then served at 47 %.
# At 53 % (slice run 8) those left vertical overflow in a band across the slice at y = 100
# to 106 um, where the table read data and the triplet formers' picks cross, and the router
# had not cleared it after 50 extra iterations and its NDR relief (110 minutes). The
# vertical layers bind (M3 64 %, M5 51 %, against M4 19 % and M6 2 %): with 0.35, 0.2 and
# 0.1 the overflow cleared in 17 extra iterations, and with 0.5 left on M2 it had not after 22.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$max_routing_layer 0.1
global_route -congestion_report_file $build_dir/grt/congestion.rpt -allow_congestion -verbose

# Repair what the routed wires' parasitics show, and route the changed nets again.
# In slice run 7 the hold buffers and their new routes took 43 ps of setup, so a second
# round repairs setup once more. A wider hold margin is left to the routed repair: at 20 ps
# after the tree, nearly every scan hop took a buffer (10,920 in all).
# The repairs run with no incremental route open, as in the flow's own global_route.tcl:
# with one open around repair_timing, the router's edge usage underflowed (GRT-0228,
# usage 65535 against 3300, slice run 8).
estimate_parasitics -global_routing
for {set round 1} {$round <= 2} {incr round} {
    if {$round > 1 && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} break
    repair_design -slew_margin 10 -cap_margin 10
    allow_slvt
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 5
    global_route -start_incremental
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
    puts [format "round %d: setup %.1f ps, hold %.1f ps" $round [expr {1e12 * [sta::worst_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
save_stage [dict merge [tree_figures] [dict create overflow [routing_overflow $report]]]
