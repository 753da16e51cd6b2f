# Slice threshold-voltage swaps after the patch (flow/common/eco_swap.tcl),
# as in eco_swap.tcl

source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl
source flow/common/eco_swap.tcl
source flow/common/eco_patch.tcl

lappend flavors R
set eco_corners {SS FF TT}
open_eco_stage eco_patch_swap eco_patch $eco_corners
read_rvt_lef
allow_slvt
foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/eco_patch/eco_patch.spef
}
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

set port_offset [port_reference_offset sym_clk FF]
puts [format "input delays' reference register: %.1f ps later at FF than sign-off's" $port_offset]
# Up to eight rounds: with four, setup still rose in the last (slice run 14: -10.9 to -5.8 ps)
lassign [repair_by_swaps 15 5 [expr {15 + $port_offset}] 8] hold_swaps setup_swaps
# Then drivers of pins over 310 ps of slew (the limit is 320) are sped up where hold keeps
# 15 ps, after the hold swaps, which slow drivers down (slice run 14: wire20994, a BUFx12
# into 40 loads, made RVT); the patch buffers only nets with at most three slow loads
lassign [swap_slow_slew_drivers 310 15 $eco_corners] slew_swaps slew_left
save_stage [dict merge [tree_figures] [dict create slew_swaps $slew_swaps slew_left $slew_left hold_swaps $hold_swaps setup_swaps $setup_swaps \
    port_reference_offset_ps [format %.1f $port_offset]]]
