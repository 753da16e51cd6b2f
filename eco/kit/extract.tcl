# Extraction with the updated kit's rules

source flow/common/platform.tcl
source flow/common/cuts.tcl
read_db $::env(DATABASE)
puts "[set_cut_resistances] cut layers given their resistance"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
