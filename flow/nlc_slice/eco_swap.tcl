# Slice threshold-voltage swaps on the routed database (flow/common/eco_swap.tcl)

source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl
source flow/common/eco_swap.tcl

lappend flavors R
set eco_corners {SS FF TT}
open_eco_stage eco_swap eco $eco_corners
read_rvt_lef
allow_slvt
foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/eco/eco.spef
}
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Hold margin 15 ps: sign-off read the hold of the input port reg_addr[1] 10.8 ps below
# this flow's figure (slice run 12: -26.8 against -16.0 ps at FF), and a slice's hold reads
# a few picoseconds worse in flat timing across the levels. Setup keeps 5 ps.
lassign [repair_by_swaps 15 5] hold_swaps setup_swaps
# The wires are unchanged, so the ECO's extraction still holds; the database records the
# swaps only
save_stage [dict merge [tree_figures] [dict create hold_swaps $hold_swaps setup_swaps $setup_swaps]]
