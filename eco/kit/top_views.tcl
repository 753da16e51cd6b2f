# Top views at the updated kit

# Run once for each corner, each in a session of its own, as the flow's views are
set ::env(SLICE_VIEW_DIR) build/nlc_slice/kit
set kit_margin_repair 0
source flow/nlc/settings.tcl
source eco/kit/kit.tcl
set corner $::env(CORNER)
set kit_build $build_dir/kit

# Read the updated kit where the top's settings read the installed one
rename read_kit_libs read_installed_libs
proc read_kit_libs {{corners SS}} {
    read_updated_libs $corners
}

# Read the kit-updated top with the slices' updated views
lappend flavors R
read_platform_libs $corner
read_db $kit_build/kit.odb
set_platform_rules
source $kit_dir/setRC.tcl

# Time the routed wires from the kit stage's extraction at the updated rules
read_block_spef $kit_build/swapped.spef
source flow/common/annotation.tcl
check_annotation

# Time from the clocks alone, in the functional mode, as the flow's views do
create_clock -name sym_clk -period 1000 [get_ports sym_clk]
create_clock -name cfg_clk -period 2500 [get_ports cfg_clk]
set_clock_groups -asynchronous -group sym_clk -group cfg_clk
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Write the views
write_timing_model -library_name nlc_$corner -cell_name nlc $kit_build/nlc_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $kit_build/nlc.lef
}
puts "nlc views at the updated kit, $corner"
