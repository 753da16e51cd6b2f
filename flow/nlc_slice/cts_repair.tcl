# Slice timing repair after the clock tree

source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
open_tree_stage cts_repair cts
estimate_parasitics -placement

# Repair setup with SLVT allowed at once. Placement repair has already used LVT first and
# left SLVT at about 1 % of cells, and a second pass across two corners costs 10 minutes.
repair_design
allow_slvt
repair_timing -setup

# Repair hold at FF with a margin for the routed wire
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
save_stage [tree_figures]
