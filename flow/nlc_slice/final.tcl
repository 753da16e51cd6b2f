# Slice fill and final database

source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
# The swap stage may have placed RVT cells (flow/common/eco_swap.tcl)
lappend flavors R
open_tree_stage final eco_swap

# Fill the empty sites with fill of each row's Vt. Fill cells carry only the rails, so routed
# wires are not disturbed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement

# Time the ECO's extraction, since the held nets' guides are gone
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/eco/eco.spef
}
save_stage [tree_figures]
write_def $build_dir/final/final.def
write_verilog $build_dir/final/nlc_slice.v
