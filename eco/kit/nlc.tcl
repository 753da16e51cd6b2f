# Top kit update

# Read the slices' views at the updated kit
set ::env(SLICE_VIEW_DIR) build/nlc_slice/kit
# The kit update times the updated kit itself, without the repair stages' kit margin
set kit_margin_repair 0
source flow/nlc/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl
source flow/common/eco_swap.tcl
source flow/common/eco_patch.tcl
source flow/common/eco_capture.tcl
source eco/kit/kit.tcl

# Read the updated kit where the top's settings read the installed one
rename read_kit_libs read_installed_libs
proc read_kit_libs {{corners SS}} {
    read_updated_libs $corners
}

set start [expr {[info exists ::env(KIT_START)] ? $::env(KIT_START) : "$build_dir/final/final.odb"}]
set stage_start [clock milliseconds]
set stage_name kit
file mkdir $build_dir/kit
puts "== $design kit from $start"

# Swap the banned cells
set ::env(DATABASE) $start
set ::env(OUTPUT) $build_dir/kit/swapped.odb
exec openroad -no_init -exit -threads 1 eco/kit/swap_banned.tcl > $build_dir/kit/swap.log 2>@1
set banned_swaps [string trim [read_file $build_dir/kit/swapped.odb.count]]
puts "$banned_swaps banned instances swapped to LVT"

# Open the swapped top with the updated kit
lappend flavors R
set eco_corners {SS FF TT}
read_platform_libs $eco_corners
read_db $build_dir/kit/swapped.odb
set_platform_rules
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_rvt_lef
set ::clock_tree_built 1
read_constraints $sdc_file
source flow/nlc/tree_constraints.tcl
source flow/nlc/reset_hold.tcl
allow_slvt
set_dont_use *_ASAP7_75t_R
bar_banned_cells

# Time the routed wires at the updated capacitance
annotate_kit_parasitics $build_dir/kit/swapped.odb $build_dir/kit/swapped.spef $eco_corners
source flow/common/annotation.tcl
check_annotation
set setup_before [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_before [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "updated kit: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Mend timing by threshold-voltage swaps, as the top's patch does
set port_lag [port_reference_lag sym_clk SS]
lassign [repair_by_swaps 15 5 "" 8 [expr {5 + $port_lag}]] hold_swaps setup_swaps
set capture_swaps [swap_capture_registers 15 15]
lassign [swap_slow_slew_drivers 310 15 $eco_corners] slew_swaps slew_left

set banned_after [llength [banned_instances]]
if {$banned_after} {
    error "kit: $banned_after banned instances left"
}
save_stage [dict merge [clock_figures] [dict create banned_swaps $banned_swaps banned_after $banned_after \
    setup_before_ps [format %.1f $setup_before] hold_before_ps [format %.1f $hold_before] \
    hold_swaps $hold_swaps setup_swaps $setup_swaps capture_swaps $capture_swaps \
    slew_swaps $slew_swaps slew_left $slew_left]]
write_def $build_dir/kit/kit.def
write_verilog $build_dir/kit/nlc.v
