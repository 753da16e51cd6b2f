# Top abstract and timing views

# Run once for each corner (CORNER = SS, FF or TT), each in a session of its own, since
# with several corners loaded every view gets the slow corner's clock-to-output.
set kit_margin_repair 0
source flow/nlc/settings.tcl
set corner $::env(CORNER)
set final $build_dir/final

# Read the final top with the slices' final views
lappend flavors R
read_platform_libs $corner
read_db $final/final.odb
set_platform_rules

# Time the routed wires from the ECO's extraction, as the final stage does
read_spef $build_dir/eco/eco.spef

# Time from the clocks alone, in the functional mode
# The SDC gives every input a driving cell, which would enter every arc of the view, so it
# is not read here.
create_clock -name sym_clk -period 1000 [get_ports sym_clk]
create_clock -name cfg_clk -period 2500 [get_ports cfg_clk]
set_clock_groups -asynchronous -group sym_clk -group cfg_clk
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Write the views
write_timing_model -library_name nlc_$corner -cell_name nlc $final/nlc_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $final/nlc.lef
}
puts "nlc views at $corner from $final/final.odb"
