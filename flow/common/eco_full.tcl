# Routed repair with a full detailed route
#
# The held route of repair_routed (flow/common/eco.tcl) routes only the changed nets, with
# every other net held as a special net, and the router does not apply corner-spacing and
# end-of-line rules between the two: on slice run 11 its checks found 12, 3, 8, 7 and 5
# markers in eco_clock's rounds, and 200 after eco's first route of 1,089 nets, with no
# sign of converging. repair_routed_full makes the same edits and legalization, then
# takes the wires off every signal net and routes the whole block again from a new global
# route, as detailed routing did, so that every rule applies between all wires. It takes as
# long as the block's first detailed route (1.59 hours on the slice, slice run 11).

# Legalize the cells that EDITS added or changed, route every signal net again in a session
# of its own (flow/common/eco_full_route.tcl), and time the result on its own extracted
# wires. Returns the number of nets routed and the router's remaining violations.
proc repair_routed_full {edits corners} {
    global build_dir design stage_name
    set before [instance_states]
    uplevel 1 $edits
    set locked [lock_unchanged_instances $before]
    detailed_placement
    unlock_instances $locked
    check_placement
    set changed [destroy_changed_wires $before]
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] > 1} { incr nets }
    }
    puts "[llength $changed] nets changed, $nets signal nets to route"
    set database $build_dir/$stage_name/edited.odb
    write_db $database
    set prefix $build_dir/$stage_name/full_route
    set ::env(ECO_DESIGN) $design
    set ::env(ECO_STAGE) $stage_name
    set ::env(ECO_INPUT) $database
    set ::env(ECO_PREFIX) $prefix
    # The route's session reads the stage's Vt flavors, RVT among them after a swap stage
    set ::env(ECO_FLAVORS) $::flavors
    file delete $prefix.out
    if {[catch {exec openroad -no_init -exit -threads [ord::thread_count] flow/common/eco_full_route.tcl \
            > $prefix.log 2>@1} message]} {
        error "eco: full route failed ($prefix.log): $message"
    }
    if {![file exists $prefix.out]} {
        error "eco: full route wrote no result ($prefix.log)"
    }
    set violations [string trim [read_file $prefix.out]]
    if {![string is integer -strict $violations]} {
        error "eco: unparsed router result in $prefix.out: $violations"
    }
    file copy -force $build_dir/$stage_name/full_route.odb $build_dir/$stage_name/$stage_name.odb
    annotate_routed_parasitics $build_dir/$stage_name/$stage_name.odb $build_dir/$stage_name/$stage_name.spef $corners
    puts [format "repaired: setup %.1f ps, hold %.1f ps, %d routing violations" \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] $violations]
    return [list $nets $violations]
}
