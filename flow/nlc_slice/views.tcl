# Slice abstract and timing view

# Run once for each corner (CORNER = SS, FF or TT), each in a session of its own, since
# with several corners loaded every view gets the slow corner's clock-to-output.
#
# SOURCE = final (the default) writes the hand-off views from the routed slice into final/.
# SOURCE = grt writes early views into early/ from the global-route database, its wires
# timed from placement estimates. The top is placed, given its tree and routed on the early
# views while the slice is in detailed routing; its routed ECO and sign-off read the final
# views (flow/top.mk).
source flow/nlc_slice/settings.tcl
set corner $::env(CORNER)
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "final"}]
switch -- $source {
    final { set final $build_dir/final; set database $final/final.odb }
    grt { set final $build_dir/early; set database $build_dir/grt/grt.odb }
    default { error "views: SOURCE must be final or grt, not $source" }
}
file mkdir $final

# The routed slice may hold RVT cells from the swap stage (flow/common/eco_swap.tcl)
if {$source eq "final"} {
    lappend flavors R
}
read_platform_libs $corner
read_db $database
set_platform_rules

if {$source eq "final"} {
    # Extract the routed wires
    # The extraction is only timed once read back: without read_spef the view had ideal
    # wires and came out about 300 ps early (slice run 7).
    # The cuts get the kit's resistances first, as in the ECO's extraction and sign-off's
    # (flow/common/cuts.tcl)
    source flow/common/cuts.tcl
    set_cut_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $final/nlc_slice_$corner.spef
    read_spef $final/nlc_slice_$corner.spef
} else {
    # Estimate the clock wires as the slice's own stages do (flow/common/tree.tcl). With
    # the platform's clock-wire resistance (51 ohm/um against M5's 19) the early views'
    # insertion delay came out 44 ps over the routed slice's at SS (slice run 9: 417.3
    # against 373.4 ps), and the top's register tree, made to trail the slices by it, came
    # that much late against the slices' registers. On slice run 9's global route rebuilt,
    # this estimate gives 360.0 ps at SS.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Time from the clock alone. The slice SDC gives sym_clk and the inputs a driving cell,
# which would enter every arc of the view, so it is not read here.
create_clock -name sym_clk -period 1000 [get_ports sym_clk]
set_propagated_clock [all_clocks]

# Write the insertion delay, the mean clock arrival at the registers, which the top's
# register tree is made to trail
source flow/common/tree.tcl
set insertion [expr {1e12 * [mean_pin_arrival [register_clock_pins]]}]
write_file $final/insertion_$corner.txt [format "%.1f\n" $insertion]
puts [format "insertion delay %.1f ps at %s" $insertion $corner]

write_timing_model -library_name nlc_slice_$corner -cell_name nlc_slice $final/nlc_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $final/nlc_slice.lef
    if {$source eq "grt"} {
        # The routed slice's wires reach into the margin between core and die, so its
        # abstract's obstructions reach nearly to the die's edges (0.037 um from the west and
        # east edges in slice run 9), and the global-route database's stop at the core's
        # (0.54 um). The early abstract's obstructions cover the whole die, so that the top,
        # routed on it, stays clear of the final one.
        set die [[ord::get_db_block] getDieArea]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set whole [format "RECT 0 0 %g %g ;" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
        set text [read_file $final/nlc_slice.lef]
        if {![regexp -indices {\n\s*OBS\s*\n.*?\n\s*END\s*\n} $text span]} {
            error "views: no OBS section in $final/nlc_slice.lef"
        }
        lassign $span first last
        set obstructions [string range $text $first $last]
        regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $obstructions $whole obstructions
        write_file $final/nlc_slice.lef [string replace $text $first $last $obstructions]
    }
}
puts "nlc_slice views at $corner from $database"
