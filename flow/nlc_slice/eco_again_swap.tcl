# Slice threshold-voltage swaps after the second routed repair (flow/common/eco_swap.tcl),
# as in eco_swap.tcl

source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl
source flow/common/eco_swap.tcl

lappend flavors R
set eco_corners {SS FF TT}
open_eco_stage eco_again_swap eco_again $eco_corners
read_rvt_lef
allow_slvt
foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/eco_again/eco_again.spef
}
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

set port_offset [port_reference_offset sym_clk FF]
puts [format "input delays' reference register: %.1f ps later at FF than sign-off's" $port_offset]
# Up to eight rounds: with four, setup still rose in the last (slice run 14: -10.9 to -5.8 ps)
lassign [repair_by_swaps 15 5 [expr {15 + $port_offset}] 8] hold_swaps setup_swaps
save_stage [dict merge [tree_figures] [dict create hold_swaps $hold_swaps setup_swaps $setup_swaps \
    port_reference_offset_ps [format %.1f $port_offset]]]
