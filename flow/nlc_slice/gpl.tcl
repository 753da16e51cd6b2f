# Slice global placement

source flow/nlc_slice/settings.tcl
source flow/common/scan.tcl
open_stage gpl scan

# Drop the synthesis buffers, which knew no placement, and buffer every port
remove_buffers
buffer_ports

# Give each tie load its own tie cell
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
# With the cells padded, the placer sees 55 % utilization. At a target density of 0.60 it
# diverged and rolled back to a snapshot with 16 % of the cell area still overlapping
# (slice run 8), and the global route then needed 11 minutes, 782 mm of wire and a repair
# from -242 ps that stopped at -68 ps. At 0.65 it converged: 738 mm, 5 minutes, no
# overflow, and setup from -60 ps to +5 ps in the same repair.
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

# Stitch the chains once every flop has its place
scan_stitch $scan_clock $scan_chains $scan_chain_limit $build_dir/gpl/scan_chains.txt
check_constraints

check_macros
estimate_parasitics -placement
save_stage
