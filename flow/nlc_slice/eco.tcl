# Slice repair on the routed database

source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl

# The typical corner is loaded for the clock pins' slew limit, which the specification
# sets at TT
set eco_corners {SS FF TT}
open_eco_stage $eco_corners

# Keep the netlist writable
# A SPEF net named like an instance is not annotated, so the renaming comes first.
puts "[rename_clashing_nets] nets renamed apart from instances"

# Time the routed wires
write_db $build_dir/eco/eco.odb
annotate_routed_parasitics $build_dir/eco/eco.odb $build_dir/eco/drt.spef $eco_corners
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
if {![regexp -line {^drc_count\s+(\d+)$} [read_file $build_dir/drt/figures.txt] -> violations]} {
    error "eco: no drc_count in $build_dir/drt/figures.txt"
}

# Routing as in grt.tcl, whose capacities the incremental router keeps
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$max_routing_layer 0.1

# Round 1: clock pins over 50 ps at TT (the limit is 60) get a leaf buffer near them. The
# clock's arrivals change, so the timing repair waits for the next round's extraction.
set rerouted 0
set clock_buffers 0
set split [routed_eco_round clock $eco_corners {
    set clock_buffers [split_slow_clock_leaves TT 50 15 BUFx8_ASAP7_75t_L]
}]
incr rerouted [lindex $split 0]
set violations [lindex $split 1]

# Round 2: slew, setup and hold on the routed wires. Repair changes only the cells and the
# nets that fail. The hold margin of 4 ps covers the 3.1 ps by which sign-off's extraction
# read the worst hold at FF below this flow's (slice run 9: -11.1 against -8.0 ps).
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 4e-12 || [sta::max_slew_violation_count] > 0} {
    set repair [routed_eco_round timing $eco_corners {
        repair_design
        allow_slvt
        repair_timing -setup
        repair_timing -hold -hold_margin 4
    }]
    incr rerouted [lindex $repair 0]
    set violations [lindex $repair 1]
}
report_stage [dict merge [tree_figures] [dict create drc_count $violations rerouted_nets $rerouted \
    clock_buffers $clock_buffers]]
