# Top: a patch of threshold-voltage swaps on the routed, swapped database
# (flow/common/eco_swap.tcl, flow/common/eco_capture.tcl, flow/common/eco_patch.tcl), the
# slices' M7 straps moved (flow/nlc/slice_straps.tcl), and buffers for the last hold and
# slew misses, routed again inside the first route's guides (flow/common/eco_guided.tcl).
# The stage extracts its own wires (eco_patch.spef), which the slew stage reads
# (flow/nlc/eco_slew.tcl).

source flow/nlc/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl
source flow/common/eco_swap.tcl
source flow/common/eco_patch.tcl
source flow/common/eco_capture.tcl
source flow/nlc/slice_straps.tcl
source flow/common/eco_guided.tcl

lappend flavors R
set eco_corners {SS FF TT}
open_eco_stage eco_patch eco_swap $eco_corners
source flow/nlc/tree_constraints.tcl
# Hold from the resets, which sign-off's shift mode times (flow/nlc/reset_hold.tcl)
source flow/nlc/reset_hold.tcl
read_rvt_lef
foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/eco/eco.spef
}
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Setup from input ports is swapped to 5 ps plus the lag of the input delays' reference
# register at SS behind the one that sign-off picks: top run 30 missed setup by 2.6 ps at
# SS on soft_in_valid, a path that the swap stage read with +8.0 ps.
set port_lag [port_reference_lag sym_clk SS]
puts [format "input delays' reference register: %.1f ps earlier at SS than sign-off's" $port_lag]
lassign [repair_by_swaps 15 5 "" 8 [expr {5 + $port_lag}]] hold_swaps setup_swaps
# Hold paths with no cell to slow, slice outputs straight into strip registers, get slower
# capturing registers, to the same margin (top run 31: -0.4 ps at SS in sign-off)
set capture_swaps [swap_capture_registers 15 15]
puts [format "capture swaps: %d; setup %.1f ps, hold %.1f ps" $capture_swaps \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
# Then drivers of pins over 310 ps of slew (the limit is 320) are sped up where hold keeps
# 15 ps, after the hold swaps, which slow drivers down. Top run 30 left 22 pins over the
# limit at SS, most of them outputs of LVT gates into a slice's input pins, up to 25 ps over.
lassign [swap_slow_slew_drivers 310 15 $eco_corners] slew_swaps slew_left

# The slices' M7 straps, half the distance between the nets' straps to the west, so that
# each net has a strap 0.54 um from a slice's middle, where sign-off feeds it
# (flow/nlc/slice_straps.tcl; top run 31: VSS 1.83 % against 1.8 %)
shift_slice_straps [expr {-$slice_strap_pitch / 4}]

# Buffers before the hold endpoints under their margin, at the pin itself
# Top run 40's swaps left -3.9 ps at FF on scan_in[50] into u_slice_6/scan_in[2] (-7.9 ps in
# sign-off, which reads hold about 4 ps below this flow's extraction): the port reaches the
# slice through one RVT input buffer, so no swap can slow it. buffer_hold_endpoints of
# flow/common/eco_patch.tcl puts its buffer at the endpoint's instance, which for a slice's
# pin is the slice's corner; this one puts it at the pin.
# The margin is MARGIN ps, and on a slice's pin at each corner also SPARE ps over the
# on-chip variation that the slice's timing view leaves out: the view holds the slice's
# clock insertion delay in its hold arcs without the 5 % late derate
# (flow/common/derates.tcl) that flat timing puts on that clock path, so that flat timing
# of top run 40 with slice run 19 read hold 9 to 12 ps below sign-off's reading on paths
# into the slices at FF (-16.9 ps from scan_in[48], -11.4 ps from g_strip[2] into
# u_slice_2, which sign-off met). INSERTION is a dict of the slice's insertion delay (ps)
# at each corner. Each endpoint takes up to four buffers while its setup slack keeps KEEP
# ps. Returns the buffers added and the endpoints left under their margin.
proc corner_hold_slack {endpoint corner} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay min -corner $corner -group_path_count 1] 0]
    return [get_property $path slack]
}
proc hold_shortfall {endpoint needs} {
    set worst 0.0
    dict for {corner need} $needs {
        set worst [expr {max($worst, $need - [corner_hold_slack $endpoint $corner])}]
    }
    return $worst
}
proc buffer_hold_pins {margin spare insertion keep master {stages 4}} {
    set flat_needs [dict map {corner delay} $insertion { expr {$margin} }]
    set slice_needs [dict map {corner delay} $insertion { expr {max($margin, $spare + 0.05 * $delay)} }]
    set widest [tcl::mathfunc::max {*}[dict values $slice_needs]]
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $widest \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        lappend endpoints [get_property $path endpoint]
    }
    puts [format "eco patch: %d endpoints under %.1f ps of hold; slice pins need %s ps" [llength $endpoints] $widest $slice_needs]
    set added 0
    set left 0
    foreach endpoint $endpoints {
        # Output ports take no buffer here
        if {[llength [get_ports -quiet [get_full_name $endpoint]]]} continue
        set name [get_full_name $endpoint]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
        set needs [expr {[[$inst getMaster] isBlock] ? $slice_needs : $flat_needs}]
        set short [hold_shortfall $endpoint $needs]
        for {set stage 0} {$stage < $stages && $short > 0} {incr stage} {
            if {[endpoint_slack $endpoint max] < $keep} break
            insert_buffer -buffer_cell $master -load_pins [list $endpoint] -buffer_name patch_hold \
                -net_name patch_hold_net -location [pin_location $endpoint]
            incr added
            set new_short [hold_shortfall $endpoint $needs]
            puts [format "eco patch: a buffer before %s, hold short of its margin by %.1f, then %.1f ps" $name $short $new_short]
            if {$new_short >= $short} {
                set short $new_short
                break
            }
            set short $new_short
        }
        if {$short > 0} {
            puts [format "eco patch: %s stays %.1f ps short of its hold margin" $name $short]
            incr left
        }
    }
    return [list $added $left]
}

# The slice's insertion delay at each corner, from its views
set slice_insertion {}
foreach corner $eco_corners {
    dict set slice_insertion $corner [string trim [read_file $slice_views/insertion_$corner.txt]]
}

# Hold and slew buffers, routed again inside the guides
# Loads over 290 ps of slew get a buffer, since sign-off read 326 ps at SS (limit 320) on a
# strip register's data pin that this flow's extraction read under 310 ps (top run 40).
source flow/nlc/eco_routing.tcl
lassign [repair_routed_guided {
    lassign [buffer_hold_pins 10 3 $slice_insertion 20 BUFx2_ASAP7_75t_R] hold_buffers hold_left
    lassign [buffer_slow_loads_below 290 BUFx4_ASAP7_75t_L 1000] slew_buffers slew_nets_left
    global_connect
} $eco_corners] routed violations
# The routed database is the stage's result (written by repair_routed_guided)
report_stage [dict merge [clock_figures] [dict create slew_swaps $slew_swaps slew_left $slew_left \
    hold_swaps $hold_swaps setup_swaps $setup_swaps capture_swaps $capture_swaps \
    port_reference_lag_ps [format %.1f $port_lag] slice_strap_shift_um [expr {-$slice_strap_pitch / 4}] \
    drc_count $violations routed_nets $routed hold_buffers $hold_buffers hold_left $hold_left \
    slew_buffers $slew_buffers slew_nets_left $slew_nets_left]]
if {$violations} {
    error "eco patch: $violations routing violations left"
}
