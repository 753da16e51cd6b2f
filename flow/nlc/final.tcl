# Top fill and final database

# The final stage reads the constraints as sign-off does, without the kit margin
set kit_margin_repair 0
source flow/nlc/settings.tcl
source flow/common/tree.tcl
# The swap stage may have placed RVT cells (flow/common/eco_swap.tcl)
lappend flavors R
open_tree_stage final eco_slew
source flow/nlc/tree_constraints.tcl

# Fill the empty sites with fill of each row's Vt. Fill cells carry only the rails, so routed
# wires are not disturbed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement

# Time the slew stage's extraction of the routed wires (fill has no signal pin)
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/eco_slew/eco_slew.spef
}
save_stage [clock_figures]
write_def $build_dir/final/final.def
write_verilog $build_dir/final/nlc.v
# The database with the slice's final abstract, in a session of its own (flow/nlc/final_db.tcl)
# The core outline goes with it: read from a DEF, the core is only the rows' box (the strip),
# and sign-off read a core of 38,319 um2 (top run 27)
set core [[ord::get_db_block] getCoreArea]
set ::env(FINAL_CORE) [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
exec openroad -no_init -exit -threads 1 flow/nlc/final_db.tcl > $build_dir/final/final_db.log 2>@1
