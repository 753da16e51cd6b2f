# Top abstract and timing views

# Run once for each corner (CORNER = SS, FF or TT), each in a session of its own, since
# with several corners loaded every view gets the slow corner's clock-to-output.
set kit_margin_repair 0
source flow/nlc/settings.tcl
set corner $::env(CORNER)
set final $build_dir/final

# Read the repaired top with the slices' final views, and time its routed wires from the
# slew stage's extraction, as the final stage does: the final database, read back from its DEF,
# leaves 21,665 drivers unannotated from that extraction and from its own (top run 40), so
# it gives only the abstract. Fill has no signal pin.
lappend flavors R
read_platform_libs $corner
read_db $build_dir/eco_slew/eco_slew.odb
set_platform_rules
read_spef $build_dir/eco_slew/eco_slew.spef
source flow/common/annotation.tcl
check_annotation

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
    exec openroad -no_init -exit flow/nlc/abstract.tcl >@stdout 2>@1
}
puts "nlc views at $corner from $build_dir/eco_slew/eco_slew.odb with $build_dir/eco_slew/eco_slew.spef"
