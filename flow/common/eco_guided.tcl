# Routed repair with a detailed route on the first route's guides
#
# repair_routed_full (flow/common/eco_full.tcl) routes the whole block again from a new
# global route, which moved setup by about 50 ps from what the repair saw (slice run 14:
# -41.9 ps after eco_again). The held route of repair_routed (flow/common/eco.tcl) keeps
# the other wires, but its router applies no corner-spacing or end-of-line rule against
# them: in a first patch on slice run 14 its checks found 23, 15 and 25 markers in three
# rounds, each round's new wires meeting other held ones. repair_routed_guided keeps the
# global route: the changed nets alone get new guides from an incremental global route,
# and every signal net is then routed again by the detailed router inside its guides, so
# that every rule applies between all wires while each net keeps its course.

# Legalize the cells that EDITS added or changed, give the changed nets new guides, route
# every signal net again inside the guides in a session of its own
# (flow/common/eco_guided_route.tcl), and time the result on its own extracted wires.
# Returns the number of nets routed and the router's remaining violations.
proc repair_routed_guided {edits corners} {
    global build_dir design stage_name
    set block [ord::get_db_block]
    set before [instance_states]
    global_route -start_incremental
    uplevel 1 $edits
    set locked [lock_unchanged_instances $before]
    detailed_placement
    unlock_instances $locked
    check_placement
    set changed [destroy_changed_wires $before]
    global_route -end_incremental -congestion_report_file $build_dir/$stage_name/incremental_congestion.rpt
    set nets 0
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        incr nets
        if {![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        error "eco: [llength $unguided] nets have no guides after the incremental global route: [lrange $unguided 0 9]"
    }
    puts "[llength $changed] nets changed, $nets signal nets to route inside their guides"
    set database $build_dir/$stage_name/edited.odb
    write_db $database
    set prefix $build_dir/$stage_name/guided_route
    set ::env(ECO_DESIGN) $design
    set ::env(ECO_STAGE) $stage_name
    set ::env(ECO_INPUT) $database
    set ::env(ECO_PREFIX) $prefix
    file delete $prefix.out
    if {[catch {exec openroad -no_init -exit -threads [ord::thread_count] flow/common/eco_guided_route.tcl \
            > $prefix.log 2>@1} message]} {
        error "eco: guided route failed ($prefix.log): $message"
    }
    if {![file exists $prefix.out]} {
        error "eco: guided route wrote no result ($prefix.log)"
    }
    set violations [string trim [read_file $prefix.out]]
    if {![string is integer -strict $violations]} {
        error "eco: unparsed router result in $prefix.out: $violations"
    }
    file copy -force $build_dir/$stage_name/guided_route.odb $build_dir/$stage_name/$stage_name.odb
    annotate_routed_parasitics $build_dir/$stage_name/$stage_name.odb $build_dir/$stage_name/$stage_name.spef $corners
    puts [format "repaired: setup %.1f ps, hold %.1f ps, %d routing violations" \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] $violations]
    return [list $nets $violations]
}
