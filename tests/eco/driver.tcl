# Routed-ECO loop test on the routed example design gcd (tests/eco/run.sh): resize 12
# cells, run repair_routed with its check and route rounds in sessions of their own, then
# one route round and one check round on their own
source flow/gcd/settings.tcl
source flow/common/eco.tcl
set stage_name eco_test
set stage_start [clock milliseconds]
read_platform_libs {SS FF}
read_db $::env(GCD_DB)
read_sdc $::env(GCD_SDC)
source flow/gcd/eco_routing.tcl
# Resize some cells, so that their nets are routed again
set result [repair_routed {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(NAND2|NOR2|INV)x1_ASAP7_75t_R$} $name -> base] && $count < 12} {
            set new [[ord::get_db] findMaster ${base}x2_ASAP7_75t_R]
            if {$new eq "NULL"} { set new [[ord::get_db] findMaster ${base}xp33_ASAP7_75t_R] }
            if {$new ne "NULL"} { $inst swapMaster $new; incr count }
        }
    }
    puts "test: $count cells resized"
} {SS FF}]
puts "test: repair_routed returned $result"
# A route round on its own, on nets of the result
set names {}
foreach net [lrange [[ord::get_db_block] getNets] 0 40] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && ![$net getBTermCount]} { lappend names [$net getName] }
}
set names [lrange $names 0 9]
puts "test: route round 9 on [llength $names] nets: [run_eco_round route 9 $build_dir/eco_test/eco_test.odb $names]"
puts "test: check round 10: [llength [run_eco_round check 10 $build_dir/eco_test/route_9.odb $names]] markers"
