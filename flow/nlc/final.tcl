# Top fill and final database

source flow/nlc/settings.tcl
source flow/common/tree.tcl
# The swap stage may have placed RVT cells (flow/common/eco_swap.tcl)
lappend flavors R
open_tree_stage final eco_swap
source flow/nlc/tree_constraints.tcl

# Fill the empty sites with fill of each row's Vt. Fill cells carry only the rails, so routed
# wires are not disturbed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement

# Time the ECO's extraction, since the held nets' guides are gone
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/eco/eco.spef
}
save_stage [clock_figures]
write_def $build_dir/final/final.def
write_verilog $build_dir/final/nlc.v
# The database with the slice's final abstract, in a session of its own (flow/nlc/final_db.tcl)
exec openroad -no_init -exit -threads 1 flow/nlc/final_db.tcl > $build_dir/final/final_db.log 2>@1
