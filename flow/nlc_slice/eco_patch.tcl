# Slice: a patch on the routed, swapped database, routed again inside the first route's
# guides (flow/common/eco_patch.tcl, flow/common/eco_guided.tcl)

source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl
source flow/common/eco_swap.tcl
source flow/common/eco_patch.tcl
source flow/common/eco_guided.tcl

# The swap stages placed RVT cells
lappend flavors R
set eco_corners {SS FF TT}
open_eco_stage eco_patch eco_again_swap $eco_corners
read_rvt_lef

# Time the routed wires with the cuts' resistances
annotate_routed_parasitics $build_dir/eco_again_swap/eco_again_swap.odb $build_dir/eco_patch/routed.spef $eco_corners
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Routing as in grt.tcl
source flow/nlc_slice/eco_routing.tcl

# The patch
# Late port registers behind a clock gate move to a nearer leaf buffer of their gate of
# BUFx8 or more (35 ps band against the limit of 50), and the leaf buffers of those that no
# such leaf reaches move to an earlier net of their gate within 100 um; every endpoint
# under 10 ps of hold gets RVT buffers (sign-off read hold inside a block 4 to 6 ps worse in
# flat timing); loads over 290 ps of slew get a buffer between them and their driver,
# however many they are, since the guided route applies every rule between all wires.
lassign [repair_routed_guided {
    lassign [rehang_late_gated_registers 35e-12 60 8] rehung clock_buffers_removed rehang_left
    lassign [rehang_late_clock_buffers 35e-12 100] rehung_buffers rehang_left
    lassign [buffer_hold_endpoints 10 20 BUFx2_ASAP7_75t_R] hold_buffers hold_left
    lassign [buffer_slow_loads_below 290 BUFx4_ASAP7_75t_L 1000] slew_buffers slew_nets_left
} $eco_corners] routed violations
report_stage [dict merge [tree_figures] [dict create drc_count $violations routed_nets $routed \
    rehung_registers $rehung rehung_clock_buffers $rehung_buffers clock_buffers_removed $clock_buffers_removed \
    rehang_left $rehang_left \
    hold_buffers $hold_buffers hold_left $hold_left slew_buffers $slew_buffers slew_nets_left $slew_nets_left]]
if {$violations} {
    error "eco patch: $violations routing violations left"
}
