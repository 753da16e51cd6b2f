# Top abstract from the final database, in a session of its own (flow/nlc/views.tcl)

source flow/nlc/settings.tcl
read_db $build_dir/final/final.odb
write_abstract_lef -bloat_occupied_layers $build_dir/final/nlc.lef
puts "nlc abstract from $build_dir/final/final.odb"
