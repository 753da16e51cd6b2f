# Top threshold-voltage swaps on the routed database (flow/common/eco_swap.tcl)

source flow/nlc/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl
source flow/common/eco_swap.tcl

lappend flavors R
set eco_corners {SS FF TT}
open_eco_stage eco_swap eco $eco_corners
source flow/nlc/tree_constraints.tcl
# Hold from the resets, which sign-off's shift mode times (flow/nlc/reset_hold.tcl)
source flow/nlc/reset_hold.tcl
read_rvt_lef
foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/eco/eco.spef
}
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

# The hold margin of 15 ps as in the slice; the top has no SLVT, so setup misses are mended
# only by taking cells back from RVT
lassign [repair_by_swaps 15 5] hold_swaps setup_swaps
save_stage [dict merge [clock_figures] [dict create hold_swaps $hold_swaps setup_swaps $setup_swaps]]
