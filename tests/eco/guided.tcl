# Guided-route test on the routed example design gcd (tests/eco/run.sh): resize 12 cells
# and add a buffer, run repair_routed_guided (flow/common/eco_guided.tcl), whose route runs
# in a session of its own, and report what the route left and whether an unchanged net kept
# its guides
source flow/gcd/settings.tcl
source flow/common/eco.tcl
source flow/common/eco_guided.tcl
set stage_name guided_test
set stage_start [clock milliseconds]
file mkdir $build_dir/$stage_name
read_platform_libs {SS FF}
read_db $::env(GCD_DB)
read_sdc $::env(GCD_SDC)
source flow/gcd/eco_routing.tcl
set block [ord::get_db_block]
set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} { incr unguided }
}
puts "test: $unguided signal nets without guides before the repair"

# An unchanged net, far from the edits: its guides before
set kept ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getBTermCount]} continue
    if {[llength [$net getGuides]] > 2} { set kept $net }
}
proc guide_boxes {net} {
    return [lsort [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
}
set kept_name [$kept getName]
set kept_guides [guide_boxes $kept]

set result [repair_routed_guided {
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(NAND2|NOR2|INV)x1_ASAP7_75t_R$} $name -> base] && $count < 12} {
            set new [[ord::get_db] findMaster ${base}x2_ASAP7_75t_R]
            if {$new eq "NULL"} { set new [[ord::get_db] findMaster ${base}xp33_ASAP7_75t_R] }
            if {$new ne "NULL"} { $inst swapMaster $new; incr count }
        }
    }
    set load [lindex [get_pins -of_objects [lindex [all_registers -edge_triggered] 0] -filter "direction == input && is_clock == 0"] 0]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $load] -buffer_name guided_test -net_name guided_test_net
    puts "test: $count cells resized, a buffer before [get_full_name $load]"
} {SS FF}]
puts "test: repair_routed_guided returned $result"

# The unchanged net and its guides, for tests/eco/guided_check.tcl on the routed database
write_file $build_dir/$stage_name/kept.txt "$kept_name\n$kept_guides\n"
