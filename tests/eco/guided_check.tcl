# Reads the database that tests/eco/guided.tcl routed and reports whether the unchanged net
# that it named kept its guides
source flow/gcd/settings.tcl
set stage_name guided_test
read_db $build_dir/$stage_name/$stage_name.odb
lassign [split [read_file $build_dir/$stage_name/kept.txt] \n] name guides
set net [[ord::get_db_block] findNet $name]
if {$net eq "NULL"} {
    error "guided check: no net $name"
}
set now [lsort [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
puts "test: guides of $name kept: [expr {$now eq $guides && [llength $now] > 0}]"
