# Slice timing repair on the routed database

source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl
source flow/common/eco_full.tcl

set eco_corners {SS FF TT}
open_eco_stage eco eco_clock $eco_corners
foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/eco_clock/eco_clock.spef
}
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Routing as in grt.tcl
source flow/nlc_slice/eco_routing.tcl

# Repair ports, slew (on the routed wires too), setup and hold
# The setup margin of 10 ps covers the full route's differences from the routed wires that
# the repair sees (after the timing-driven full route; see flow/common/eco_full_route.tcl).
# The hold margin of 10 ps: with 4 ps, sign-off still read -3.9 ps at FF on 5 endpoints
# after the ECO (slice run 9eco), since the rerouted wires differ from the estimate that
# the repair saw; and a slice's hold reads a few picoseconds worse in flat timing across
# the levels than alone (-8.0 ps inside each slice in flat timing before the ECO).
# The repaired block is routed again whole (flow/common/eco_full.tcl), since the held route
# of the changed nets alone left markers that its rounds did not clear (slice run 11).
lassign [repair_routed_full {
    lassign [balance_routed_port_registers 40e-12 40 BUFx2_ASAP7_75t_L] port_moves port_delays
    repair_design
    set slew_buffers [buffer_slow_routed_loads BUFx4_ASAP7_75t_L]
    allow_slvt
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 10
} $eco_corners] rerouted violations
report_stage [dict merge [tree_figures] [dict create drc_count $violations rerouted_nets $rerouted \
    port_moves $port_moves port_delay_buffers $port_delays slew_buffers $slew_buffers]]
