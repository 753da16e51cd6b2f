# Extraction of a saved database

source flow/common/platform.tcl
source flow/common/cuts.tcl
read_db $::env(DATABASE)
puts "[set_cut_resistances] cut layers given their resistance"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
