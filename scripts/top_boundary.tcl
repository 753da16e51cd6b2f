# Top timing by class at one corner

# STAGE names the stage database, CORNER is SS (setup) or FF (hold), and PARASITICS is
# placement, global_routing or extraction. Each corner has a session of its own, as in
# sign-off, so the fast corner is not timed with slow clock latencies.
source flow/nlc/settings.tcl
source flow/common/tree.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set delay [expr {$corner eq "FF" ? "min" : "max"}]

read_platform_libs $corner
read_db $build_dir/$stage/$stage.odb
set_platform_rules
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/nlc/tree_constraints.tcl
set_propagated_clock [all_clocks]
switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    }
    default { error "unknown parasitics $parasitics" }
}

# Endpoint slacks of one class, worst first
proc class_slacks {args} {
    global delay
    set slacks {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
        lappend slacks [get_property $path slack]
    }
    return [lsort -real $slacks]
}

set slice_inputs [get_pins -filter "direction == input" u_slice_*/*]
set slice_outputs [get_pins -filter "direction == output" u_slice_*/*]
set classes [dict create \
    into_slices [list -to $slice_inputs] \
    out_of_slices_to_registers [list -through $slice_outputs -to [all_registers -data_pins]] \
    out_of_slices_to_ports [list -through $slice_outputs -to [all_outputs]] \
    all [list]]

set out $build_dir/$stage/boundary_$corner.txt
set lines [list "stage $stage corner $corner $delay parasitics $parasitics"]
dict for {name selection} $classes {
    set slacks [class_slacks {*}$selection]
    set negative [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
    set total [expr {[llength $negative] ? [tcl::mathop::+ {*}$negative] : 0.0}]
    if {![llength $slacks]} {
        error "class $name has no timed path"
    }
    lappend lines [format "%-28s worst %8.1f  negative %5d  total %10.1f  endpoints %5d" \
        $name [lindex $slacks 0] [llength $negative] $total [llength $slacks]]
    write_file $build_dir/$stage/slacks_${corner}_$name.txt "[join $slacks \n]\n"
}
write_file $out "[join $lines \n]\n"
puts [join $lines \n]
report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
