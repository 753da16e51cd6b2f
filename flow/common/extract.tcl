# Extraction of a saved database

source flow/common/platform.tcl
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
