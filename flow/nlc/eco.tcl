# Top timing repair on the routed database

source flow/nlc/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl
source flow/common/eco_full.tcl

set eco_corners {SS FF TT}
open_eco_stage eco eco_clock $eco_corners
source flow/nlc/tree_constraints.tcl
# Hold from the resets, which sign-off's shift mode times (flow/nlc/reset_hold.tcl)
source flow/nlc/reset_hold.tcl
foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/eco_clock/eco_clock.spef
}
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Routing as in grt.tcl
source flow/nlc/eco_routing.tcl

# Repair ports, slew (on the routed wires too), setup and hold, with the hold buffers free for hold repair
# The hold margin of 8 ps: in the slice, a margin of 4 ps still left -3.9 ps at FF in
# sign-off after the ECO (slice run 9eco), since the rerouted wires differ from the
# estimate that the repair saw, and sign-off read the top's worst hold 3.4 ps below this
# flow's extraction (top run 20: -16.9 against -13.5 ps at FF).
# The repaired top is routed again whole (flow/common/eco_full.tcl), since the held route
# of the changed nets alone left markers that its rounds did not clear (slice run 11).
lassign [repair_routed_full {
    lassign [balance_routed_port_registers 40e-12 40 BUFx2_ASAP7_75t_L] port_moves port_delays
    repair_design
    set slew_buffers [buffer_slow_routed_loads BUFx4_ASAP7_75t_L]
    repair_timing -setup -skip_vt_swap
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin 8
} $eco_corners] rerouted violations
report_stage [dict merge [clock_figures] [dict create drc_count $violations rerouted_nets $rerouted \
    port_moves $port_moves port_delay_buffers $port_delays slew_buffers $slew_buffers]]
