# Top: slew repair on the patched, routed database, routed again inside the first route's
# guides (flow/common/eco_guided.tcl)
#
# The patch's guided route changes wires that its slew step read before the route: on top
# run 41, sign-off read five pins over the 320 ps limit at SS after the patch (-82.2 ps at
# worst), pins that the patch's own reading had under 290 ps or that its buffers made:
# - the buffer that the patch put halfway between the test_mode input's buffer and the eight
#   slices' test_mode pins drives 640 um of strip alone (402 ps at its output, 614 ps at the
#   farthest slice);
# - single inverters of the strips' bus and decision windows drive 137 to 145 um to a
#   slice's pin (330 to 369 ps).
# repair_design, with the limit lowered by its slew margin, buffers long wires in stages and
# resizes drivers; it reads the patch's extraction for the nets it does not change. The
# stage then reads its own extraction and fails on any pin over the limit.

source flow/nlc/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl
source flow/common/eco_swap.tcl
source flow/common/eco_guided.tcl

lappend flavors R
set eco_corners {SS FF TT}
open_eco_stage eco_slew eco_patch $eco_corners
source flow/nlc/tree_constraints.tcl
# Hold from the resets, which sign-off's shift mode times (flow/nlc/reset_hold.tcl)
source flow/nlc/reset_hold.tcl
read_rvt_lef
foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/eco_patch/eco_patch.spef
}

# Pins over LIMIT ps of slew at any corner
proc slow_pins {limit} {
    set_max_transition $limit [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name slack]} {
            error "eco slew: unparsed slew line: $line"
        }
        dict set pins $name $slack
    }
    return $pins
}

set slew_limit 320
set before [slow_pins $slew_limit]
puts [format "patched: setup %.1f ps, hold %.1f ps, %d pins over %d ps of slew" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [dict size $before] $slew_limit]
dict for {name slack} $before {
    puts [format "eco slew: %s %.1f ps over" $name [expr {-$slack}]]
}

# Routing as in grt.tcl
source flow/nlc/eco_routing.tcl

# Repair to 25 % under the limit (240 ps), then route again inside the guides. With 10 %
# (288 ps), the guided route moved an untouched strip bus net to a slice pin from under 288
# ps to 355.6 ps at the slice's pin (top run 41: g_strip[0].u_bus/_283_ to
# u_slice_0/reg_wdata[8]), so the margin covers what a route of the whole top moves.
set cells_before [llength [[ord::get_db_block] getInsts]]
lassign [repair_routed_guided {
    set_max_transition $slew_limit [current_design]
    repair_design -slew_margin 25
    global_connect
} $eco_corners] routed violations
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]

# Judge the routed result on its own extraction
set after [slow_pins $slew_limit]
dict for {name slack} $after {
    puts [format "eco slew: %s stays %.1f ps over" $name [expr {-$slack}]]
}
report_stage [dict merge [clock_figures] [dict create drc_count $violations routed_nets $routed \
    cells_added $added slew_pins_before [dict size $before] slew_pins_after [dict size $after]]]
if {$violations} {
    error "eco slew: $violations routing violations left"
}
if {[dict size $after]} {
    error "eco slew: [dict size $after] pins over $slew_limit ps of slew left"
}
