# Slice clock repair on the routed database

source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl

# The typical corner is loaded for the clock pins' slew limit, which the specification
# sets at TT
set eco_corners {SS FF TT}
open_eco_stage eco_clock drt $eco_corners

# Keep the netlist writable
# A SPEF net named like an instance is not annotated, so the renaming comes first.
puts "[rename_clashing_nets] nets renamed apart from instances"

# Time the routed wires
write_db $build_dir/eco_clock/routed.odb
annotate_routed_parasitics $build_dir/eco_clock/routed.odb $build_dir/eco_clock/routed.spef $eco_corners
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Routing as in grt.tcl
source flow/nlc_slice/eco_routing.tcl

# Balance the port registers and split slow leaves
# Registers on port paths more than 40 ps from the mean arrival at SS move toward it (the
# limit is 50), and the other clock pins over 50 ps at TT (the limit is 60) get a leaf
# buffer near them. The buffer delays its pins, so a late port register must move first:
# split, u_regs/rsp_valid went from 90 to 137 ps behind the mean (slice run 9). The port
# registers stay on their leaves: split, the register of corr_data[28], behind the output
# clock gate where no move can bring it back, came 71 ps behind the mean (slice run 9's
# first ECO). Timing repair waits for the next stage, which times the new clock wires.
# That stage routes every net again, so the nets routed here are checked once and not
# routed again for the markers found: in slice run 19 those rounds diverged (39, 61 and 402
# markers on nets routed here after routes 0, 1 and 2, taking 21, 56 and 238 nets to route
# again) and would have taken most of an hour.
lassign [repair_routed {
    lassign [balance_routed_port_registers 40e-12 40 BUFx2_ASAP7_75t_L] port_moves port_delays port_left port_pins
    split_slow_clock_leaves TT 50 15 BUFx8_ASAP7_75t_L [port_register_pin_names]
} $eco_corners 0] rerouted violations check_markers
report_stage [dict merge [tree_figures] [dict create drc_count $violations check_markers $check_markers rerouted_nets $rerouted \
    clock_buffers [llength [get_cells eco_clock_*]] port_moves $port_moves port_delay_buffers $port_delays]]
