# Top repair on the routed database

source flow/nlc/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl

open_tree_stage eco drt
source flow/nlc/tree_constraints.tcl

# The top was placed and routed on the slice's early abstract, and is finished on the final
# one: report whether the early obstructions cover the final ones on every layer
# (abstract_covered 1), so that no wire routed on the early one meets the final one
proc lef_obstructions {file} {
    if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} [read_file $file] -> text]} {
        error "eco: no OBS section in $file"
    }
    set boxes {}
    set layer ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
        if {$layer ne "" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x1 y1 x2 y2]} {
            dict lappend boxes $layer [list $x1 $y1 $x2 $y2]
            continue
        }
        error "eco: unparsed line in the OBS section of $file: $line"
    }
    return $boxes
}
set early_obstructions [lef_obstructions build/nlc/slice_early/nlc_slice.lef]
set final_obstructions [lef_obstructions $slice_views/nlc_slice.lef]
set uncovered {}
dict for {layer boxes} $final_obstructions {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set inside 0
        if {[dict exists $early_obstructions $layer]} {
            foreach cover [dict get $early_obstructions $layer] {
                lassign $cover a1 b1 a2 b2
                if {$a1 <= $x1 && $b1 <= $y1 && $a2 >= $x2 && $b2 >= $y2} { set inside 1; break }
            }
        }
        if {!$inside} { lappend uncovered "$layer {$box}" }
    }
}
set abstract_covered [expr {[llength $uncovered] == 0}]
if {!$abstract_covered} {
    puts "slice abstract: [llength $uncovered] final obstructions outside the early ones, first [lrange $uncovered 0 2]"
}

# Keep the netlist writable
# A SPEF net named like an instance is not annotated, so the renaming comes first: the
# slice clock branch was otherwise timed on ideal wires, 195 ps early at u_slice_4.
puts "[rename_clashing_nets] nets renamed apart from instances"

# Time the routed wires
write_db $build_dir/eco/eco.odb
annotate_routed_parasitics $build_dir/eco/eco.odb $build_dir/eco/drt.spef
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Repair, and route the changed nets again, unless the routed wires already meet timing or
# the repair is off. It is off: in slice run 9 the detailed route of the 1,706 nets that
# the slice's repair touched stood at 5,048 markers after 17 minutes of its first pass, as
# slow as the slice's first route, and the top's route on three threads took 3.3 hours
# (top run 20). The routed misses then stand at sign-off.
set repair_routed 0
if {![regexp -line {^drc_count\s+(\d+)$} [read_file $build_dir/drt/figures.txt] -> violations]} {
    error "eco: no drc_count in $build_dir/drt/figures.txt"
}
set rerouted 0
if {$repair_routed && ([sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0)} {
    set before [instance_states]
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_vt_swap
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin 8
    detailed_placement
    check_placement
    set rerouted [destroy_changed_wires $before]
    puts "$rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $build_dir/eco/congestion.rpt -allow_congestion
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    # At most 20 passes: slice run 8's route kept about 56 M3 markers from its tenth pass
    # on, which the router's 64 default passes would carry for hours; what is left counts
    # in drc_count.
    detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1 -droute_end_iter 20
    set violations [detailed_route_num_drvs]

    # Time the result on its own wires
    write_db $build_dir/eco/eco.odb
    annotate_routed_parasitics $build_dir/eco/eco.odb $build_dir/eco/eco.spef
    puts [format "repaired: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
report_stage [dict merge [clock_figures] [dict create drc_count $violations rerouted_nets $rerouted \
    abstract_covered $abstract_covered]]
