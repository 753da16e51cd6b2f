# Threshold-voltage swaps of capturing registers on a routed database
#
# The hold swaps of flow/common/eco_swap.tcl slow the cells on a path's data part. A path
# from a hardened block's output straight into a register has no such cell: top run 31
# missed hold by 0.4 ps at SS on three slice outputs into strip registers, and flat timing
# by 0.1 ps at FF on one of them. The capturing register's own flavor sets its hold time:
# on those endpoints SDFHx1 read 1.7 to 3.7 ps more hold slack in RVT than in LVT, and
# 3 to 4 ps less in SLVT, at SS and FF alike. A swap keeps the outline and the pins, so
# no wire changes (flow/common/eco_swap.tcl).

# Hold endpoints under MARGIN ps whose capturing cell is a register: its slower flavors are
# tried in turn, and one stays where the endpoint's hold slack rose and the setup slack into
# the register and of the paths that it launches stays at KEEP ps or more. Returns the
# number of swaps kept.
proc swap_capture_registers {margin keep {max_endpoints 2000}} {
    set order {SL L R}
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count $max_endpoints \
            -endpoint_path_count 1 -sort_by_slack] {
        lappend endpoints [get_property $path endpoint]
    }
    set kept 0
    set tried {}
    foreach endpoint $endpoints {
        # Output ports end paths too: they have no register to swap
        set cell [get_cells -quiet -of_objects $endpoint]
        if {$cell eq "" || [catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL"} continue
        set name [$inst getName]
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        set slack [endpoint_slack $endpoint min]
        set index [lsearch -exact $order [flavor_of $master]]
        if {$index < 0} continue
        foreach flavor [lrange $order [expr {$index + 1}] end] {
            if {$slack >= $margin} break
            set next [flavor_master [$inst getMaster] $flavor]
            if {$next eq "NULL"} continue
            set before [$inst getMaster]
            $inst swapMaster $next
            set new_slack [endpoint_slack $endpoint min]
            if {$new_slack > $slack && [endpoint_slack $endpoint max] >= $keep
                    && [instance_slack $inst max] >= $keep} {
                puts [format "eco capture swap: %s %s -> %s, hold %.1f -> %.1f ps" $name \
                    [$before getName] [$next getName] $slack $new_slack]
                set slack $new_slack
                incr kept
            } else {
                $inst swapMaster $before
            }
        }
    }
    return $kept
}
