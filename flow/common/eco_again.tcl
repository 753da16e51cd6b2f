# A second routed repair, on the swapped database after the ECO's full route
#
# The full route of the ECO stage (flow/common/eco_full.tcl) lays every wire again, so that
# sign-off finds misses that the repair before it did not see: on slice run 13, after the
# swap stage, hold -12.8 ps at FF on input ports, 5 port registers over the 50 ps port skew,
# 13 clock pins over the 60 ps slew at TT and 34 pins over the 320 ps slew at SS. The
# second repair is judged on those wires, extracted with the cuts' resistances
# (flow/common/cuts.tcl), and is routed again in full.

# Delay the hold paths from input ports whose worst slack is under MARGIN ps with buffers
# of MASTER before the capturing pin, one at a time, while the endpoint's setup slack stays
# at KEEP ps or more and each buffer raises the hold slack, up to STAGES buffers an
# endpoint. The margin is the repair's own plus the reference register's offset at FF
# (port_reference_offset, flow/common/eco_swap.tcl), since sign-off picks another reference
# register for the input delays than a session with several corners. Returns the buffers
# added and the endpoints still under the margin.
proc buffer_port_hold_endpoints {margin keep master {stages 6}} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
            -endpoint_path_count 1 -sort_by_slack] {
        lappend endpoints [get_property $path endpoint]
    }
    set added 0
    set left 0
    foreach endpoint $endpoints {
        if {![endpoint_from_port $endpoint min]} continue
        set slack [endpoint_slack $endpoint min]
        set name [get_full_name $endpoint]
        for {set stage 0} {$stage < $stages && $slack < $margin} {incr stage} {
            if {[endpoint_slack $endpoint max] < $keep} break
            set box [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getBBox]
            insert_buffer -buffer_cell $master -load_pins [list $endpoint] -buffer_name port_hold \
                -net_name port_hold_net -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
            incr added
            set new_slack [endpoint_slack $endpoint min]
            if {$new_slack <= $slack} {
                puts [format "eco: a buffer before %s raised its hold slack from %.1f to %.1f ps only" $name $slack $new_slack]
                set slack $new_slack
                break
            }
            set slack $new_slack
        }
        if {$slack < $margin} {
            puts [format "eco: %s keeps %.1f ps of hold against %.1f" $name $slack $margin]
            incr left
        }
    }
    return [list $added $left]
}
