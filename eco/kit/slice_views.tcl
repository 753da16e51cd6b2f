# Slice views at the updated kit

# Run once for each corner, each in a session of its own, as the flow's views are
source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
source flow/common/cuts.tcl
source eco/kit/kit.tcl
set corner $::env(CORNER)
set kit_build $build_dir/kit

# Read the kit-updated slice
lappend flavors R
read_updated_libs $corner
read_db $kit_build/kit.odb
set_platform_rules
source $kit_dir/setRC.tcl

# Extract with the updated rules
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $kit_build/nlc_slice_$corner.spef
read_spef $kit_build/nlc_slice_$corner.spef
source flow/common/annotation.tcl
check_annotation

# Time from the clock alone, as the flow's views do
create_clock -name sym_clk -period 1000 [get_ports sym_clk]
set_propagated_clock [all_clocks]

# Write the insertion delay and the views
set insertion [expr {1e12 * [mean_pin_arrival [register_clock_pins]]}]
write_file $kit_build/insertion_$corner.txt [format "%.1f\n" $insertion]
puts [format "insertion delay %.1f ps at %s" $insertion $corner]
write_timing_model -library_name nlc_slice_$corner -cell_name nlc_slice $kit_build/nlc_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $kit_build/nlc_slice.lef
}
puts "nlc_slice views at the updated kit, $corner"
