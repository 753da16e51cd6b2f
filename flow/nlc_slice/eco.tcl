# Slice repair on the routed database

source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl

open_tree_stage eco drt

# Keep the netlist writable
# A SPEF net named like an instance is not annotated, so the renaming comes first.
puts "[rename_clashing_nets] nets renamed apart from instances"

# Time the routed wires
write_db $build_dir/eco/eco.odb
annotate_routed_parasitics $build_dir/eco/eco.odb $build_dir/eco/drt.spef
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Repair, and route the changed nets again, unless the routed wires already meet timing or
# the repair is off. It is off: in slice run 9 it added 288 hold buffers and 6 others, and
# the detailed route of the 1,706 nets that it touched stood at 5,048 markers after 17
# minutes of its first pass, as slow as the slice's first route; the stage was stopped
# there. The routed misses then stand at sign-off.
set repair_routed 0
if {![regexp -line {^drc_count\s+(\d+)$} [read_file $build_dir/drt/figures.txt] -> violations]} {
    error "eco: no drc_count in $build_dir/drt/figures.txt"
}
set rerouted 0
if {$repair_routed && ([sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0)} {
    set before [instance_states]
    global_route -start_incremental
    repair_design
    allow_slvt
    repair_timing -setup
    repair_timing -hold -hold_margin 8
    detailed_placement
    check_placement
    set rerouted [destroy_changed_wires $before]
    puts "$rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $build_dir/eco/congestion.rpt -allow_congestion
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    # At most 20 passes: slice run 8's route kept about 56 M3 markers from its tenth pass
    # on, which the router's 64 default passes would carry for hours; what is left counts
    # in drc_count.
    detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1 -droute_end_iter 20
    set violations [detailed_route_num_drvs]

    # Time the result on its own wires
    write_db $build_dir/eco/eco.odb
    annotate_routed_parasitics $build_dir/eco/eco.odb $build_dir/eco/eco.spef
    puts [format "repaired: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
report_stage [dict merge [tree_figures] [dict create drc_count $violations rerouted_nets $rerouted]]
