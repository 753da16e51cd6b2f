# Slice: a second repair on the routed, swapped database, and one more full route
# (flow/common/eco_again.tcl)

source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl
source flow/common/eco_full.tcl
source flow/common/eco_swap.tcl
source flow/common/eco_again.tcl

# The swap stage placed RVT cells
lappend flavors R
set eco_corners {SS FF TT}
open_eco_stage eco_again eco_swap $eco_corners
read_rvt_lef

# Time the routed wires with the cuts' resistances
annotate_routed_parasitics $build_dir/eco_swap/eco_swap.odb $build_dir/eco_again/routed.spef $eco_corners
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
set port_offset [port_reference_offset sym_clk FF]
puts [format "input delays' reference register: %.1f ps later at FF than sign-off's" $port_offset]

# Routing as in grt.tcl
source flow/nlc_slice/eco_routing.tcl

# Repair
# Clock pins over 58 ps at TT (the limit is 60) get a leaf buffer near them, port registers
# among them: corr_data[28]'s register, behind the output clock gate, came to 84.0 ps in
# slice run 13. Other clock pins get one from 50 ps, as in eco_clock. Then port registers
# more than 35 ps from the mean at SS (the limit is 50) move toward it, slew buffers go on
# the routed loads over the limit, setup and hold are repaired with 10 ps, and the hold
# paths from input ports get buffers up to 15 ps plus the reference register's offset.
lassign [repair_routed_full {
    set split_pins [llength [split_slow_clock_leaves TT 58 15 BUFx8_ASAP7_75t_L]]
    incr split_pins [llength [split_slow_clock_leaves TT 50 15 BUFx8_ASAP7_75t_L [port_register_pin_names]]]
    lassign [balance_routed_port_registers 35e-12 40 BUFx2_ASAP7_75t_L] port_moves port_delays
    repair_design
    set slew_buffers [buffer_slow_routed_loads BUFx4_ASAP7_75t_L]
    allow_slvt
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 10
    lassign [buffer_port_hold_endpoints [expr {15 + $port_offset}] 20 BUFx2_ASAP7_75t_R] port_hold_buffers port_hold_left
} $eco_corners] rerouted violations
report_stage [dict merge [tree_figures] [dict create drc_count $violations rerouted_nets $rerouted \
    split_clock_pins $split_pins port_moves $port_moves port_delay_buffers $port_delays slew_buffers $slew_buffers \
    port_hold_buffers $port_hold_buffers port_hold_left $port_hold_left \
    port_reference_offset_ps [format %.1f $port_offset]]]
