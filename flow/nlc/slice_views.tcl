# Slice abstract and timing view

# Run once for each corner, CORNER=SS, FF or TT, from the slice's placed database.
# Each corner has a session of its own, since with several corners loaded every view
# gets the slow corner's clock-to-output.
source flow/nlc/settings.tcl
set corner $::env(CORNER)
set slice_database build/nlc_slice/dpl/dpl.odb
if {[info exists ::env(SLICE_DATABASE)]} {
    set slice_database $::env(SLICE_DATABASE)
}
if {[info exists ::env(SLICE_VIEWS)]} {
    set slice_views $::env(SLICE_VIEWS)
}
file mkdir $slice_views

read_kit_libs $corner
read_db $slice_database

# Time from the slice clock alone. Sign-off's constraints for the slice give sym_clk a
# driving cell, which would enter every arc of the view, so they are not read here.
create_clock -name sym_clk -period 1000 [get_ports sym_clk]
source $platform_dir/setRC.tcl

# Propagate the clock through a built tree, on the slice's M5 clock wire, so that every arc
# carries the insertion delay
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
if {$tree_buffers} {
    set_wire_rc -clock -layer M5
    set_propagated_clock [get_clocks sym_clk]
}
puts "$tree_buffers clock tree buffers"
estimate_parasitics -placement

# The slice's own insertion delay: the mean clock arrival at its registers, which the top's
# tree matches with its register lead. The slice's tree keeps its registers on port paths
# within 25 ps of this mean at SS.
if {$tree_buffers} {
    source flow/common/tree.tcl
    set insertion [expr {1e12 * [mean_pin_arrival [register_clock_pins]]}]
    set channel [open $slice_views/insertion_$corner.txt w]
    puts $channel [format %.1f $insertion]
    close $channel
    puts [format "slice insertion delay %.1f ps at %s" $insertion $corner]
}

write_timing_model -library_name nlc_slice_$corner -cell_name nlc_slice $slice_views/nlc_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $slice_views/nlc_slice.lef
}
puts "nlc_slice views at $corner from $slice_database"
