# Top timing repair after the clock tree

source flow/nlc/settings.tcl
source flow/common/tree.tcl
open_tree_stage cts_repair cts
source flow/nlc/tree_constraints.tcl
estimate_parasitics -placement

# Mend slew, capacitance and fanout, then setup in LVT first
repair_design
repair_timing -setup -skip_vt_swap
if {[sta::worst_slack_cmd max] < 0} {
    allow_slvt
    repair_timing -setup
}

# Repair hold at FF with a margin for the routed wire
# The paths out of the slices need about 200 ps of delay at FF each, since the top's
# registers trail the slices' port registers. The kit's hold buffers are freed for them,
# as plain buffers would take three times as many cells.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement

estimate_parasitics -placement
save_stage [clock_figures]
