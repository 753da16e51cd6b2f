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

# Hold margin 15 ps, since a slice's hold reads a few picoseconds worse in flat timing
# across the levels than alone. Hold from input ports gets the reference register's offset
# at FF on top (port_reference_offset): sign-off read the port hold 20 ps below this flow
# (slice run 13: -12.8 ps at FF on reg_addr[1], +15 ps or more here). Setup keeps 5 ps.
set port_offset [port_reference_offset sym_clk FF]
puts [format "input delays' reference register: %.1f ps later at FF than sign-off's" $port_offset]
lassign [repair_by_swaps 15 5 [expr {15 + $port_offset}]] hold_swaps setup_swaps
# The wires are unchanged, so the ECO's extraction still holds; the database records the
# swaps only
save_stage [dict merge [tree_figures] [dict create hold_swaps $hold_swaps setup_swaps $setup_swaps \
    port_reference_offset_ps [format %.1f $port_offset]]]
