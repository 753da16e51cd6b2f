# Top: a patch of threshold-voltage swaps on the routed, swapped database
# (flow/common/eco_swap.tcl, flow/common/eco_capture.tcl, flow/common/eco_patch.tcl), and
# the slices' M7 straps moved (flow/nlc/slice_straps.tcl). It changes no signal wire, so the
# ECO's extraction still holds.

source flow/nlc/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl
source flow/common/eco_swap.tcl
source flow/common/eco_patch.tcl
source flow/common/eco_capture.tcl
source flow/nlc/slice_straps.tcl

lappend flavors R
set eco_corners {SS FF TT}
open_eco_stage eco_patch eco_swap $eco_corners
source flow/nlc/tree_constraints.tcl
# Hold from the resets, which sign-off's shift mode times (flow/nlc/reset_hold.tcl)
source flow/nlc/reset_hold.tcl
read_rvt_lef
foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/eco/eco.spef
}
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Setup from input ports is swapped to 5 ps plus the lag of the input delays' reference
# register at SS behind the one that sign-off picks: top run 30 missed setup by 2.6 ps at
# SS on soft_in_valid, a path that the swap stage read with +8.0 ps.
set port_lag [port_reference_lag sym_clk SS]
puts [format "input delays' reference register: %.1f ps earlier at SS than sign-off's" $port_lag]
lassign [repair_by_swaps 15 5 "" 8 [expr {5 + $port_lag}]] hold_swaps setup_swaps
# Hold paths with no cell to slow, slice outputs straight into strip registers, get slower
# capturing registers, to the same margin (top run 31: -0.4 ps at SS in sign-off)
set capture_swaps [swap_capture_registers 15 15]
puts [format "capture swaps: %d; setup %.1f ps, hold %.1f ps" $capture_swaps \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
# Then drivers of pins over 310 ps of slew (the limit is 320) are sped up where hold keeps
# 15 ps, after the hold swaps, which slow drivers down. Top run 30 left 22 pins over the
# limit at SS, most of them outputs of LVT gates into a slice's input pins, up to 25 ps over.
lassign [swap_slow_slew_drivers 310 15 $eco_corners] slew_swaps slew_left

# The slices' M7 straps, half the distance between the nets' straps to the west, so that
# each net has a strap 0.54 um from a slice's middle, where sign-off feeds it
# (flow/nlc/slice_straps.tcl; top run 31: VSS 1.83 % against 1.8 %)
shift_slice_straps [expr {-$slice_strap_pitch / 4}]

save_stage [dict merge [clock_figures] [dict create slew_swaps $slew_swaps slew_left $slew_left \
    hold_swaps $hold_swaps setup_swaps $setup_swaps capture_swaps $capture_swaps \
    port_reference_lag_ps [format %.1f $port_lag] slice_strap_shift_um [expr {-$slice_strap_pitch / 4}]]]
