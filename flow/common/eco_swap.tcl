# Threshold-voltage swaps on a routed database
#
# In the kit a cell's LVT, RVT and SLVT versions share their outline and their pins, so a
# swap changes no wire: it needs no new route and leaves the routed extraction valid. The
# full route of the ECO stage lays every wire again, and sign-off's slack then differs from
# what that stage's repair saw by up to 26 ps of hold (slice run 12: +10 ps repaired, -16.0
# ps extracted after the route). These swaps mend the last misses on the routed wires: a
# cell on a hold miss is slowed (SLVT to LVT, LVT to RVT) where its setup slack allows,
# and a cell on a setup miss is sped up (RVT to LVT, LVT to SLVT) where its hold slack
# allows. Only the swap stage and the stages after it read RVT; no repair places it.

# RVT is read only by the stages from this one on: they add R to the flavors before they
# read the kit's timing, and this one reads its abstracts into the database.
proc read_rvt_lef {} {
    global platform_dir
    if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
        read_lef -library $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
    }
}

# The master of the same cell in FLAVOR (L, R or SL), or NULL
proc flavor_master {master flavor} {
    # The kit's RVT views disagree between corners on the arcs of these cells (STA-1111), so
    # they never swap to or from RVT; between LVT and SLVT they do. Slice run 14's worst
    # setup path (-24.3 ps, ten XOR and XNOR cells) was out of the swaps' reach without.
    if {[regexp {^(XOR|XNOR|HA|FA)} [$master getName]] && ($flavor eq "R" || [flavor_of $master] eq "R")} {
        return NULL
    }
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem]} {
        return NULL
    }
    set other [[ord::get_db] findMaster $stem$flavor]
    if {$other eq "NULL"} {
        return NULL
    }
    # The same outline and the same pins, or no swap
    if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        error "eco swap: [$master getName] and [$other getName] differ in outline"
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    if {$pins ne [lsort [lmap mterm [$other getMTerms] {$mterm getName}]]} {
        error "eco swap: [$master getName] and [$other getName] differ in pins"
    }
    return $other
}

proc flavor_of {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        return $flavor
    }
    return ""
}

# Worst slack of DELAY (max or min) through the output pins of INST, in ps (the
# session's time unit, which the kit's Liberty sets)
proc instance_slack {inst delay} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# The instances on the data part of PATH: its launch flop, whose clock-to-output a swap
# changes, and the cells after it, but not the capturing cell, macros or clock gates
proc path_data_instances {path} {
    set insts {}
    set points [get_property $path points]
    foreach point [lrange $points 0 end-1] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[lsearch -exact $insts $inst] < 0} {
            lappend insts $inst
        }
    }
    return $insts
}

# Worst path of DELAY into ENDPOINT (a pin) and its slack in ps. A swap
# updates the timing and frees every path object found before it, so paths are found
# again after each swap and never kept.
proc endpoint_slack {endpoint delay} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1] 0]
    return [get_property $path slack]
}

# Whether the worst path of DELAY into ENDPOINT starts at a data input port. The test
# compares the first point's name with the ports': get_cells on a port's pin gives the top
# instance, not nothing, so an earlier test by that never found a port, and the port
# margins were not applied (top run 30: soft_in_valid, which the setup swaps left at
# -2.6 ps in sign-off).
proc endpoint_from_port {endpoint delay} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1] 0]
    set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
    return [expr {$start in [lmap port [all_inputs -no_clocks] {get_full_name $port}]}]
}

proc endpoint_instances {endpoint delay} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1] 0]
    return [lmap inst [path_data_instances $path] {$inst getName}]
}

# One swap pass. DELAY is min (hold: slow cells down) or max (setup: speed them up).
# Endpoints with slack under MARGIN ps (PORT_MARGIN on paths from an input port) are
# taken, worst first; a swap stays where the other check's slack through the cell stays at
# KEEP ps or more and the endpoint's slack rose. Returns the number of swaps kept.
proc swap_pass {delay margin keep {port_margin ""} {max_endpoints 2000}} {
    if {$port_margin eq ""} {
        set port_margin $margin
    }
    set other [expr {$delay eq "min" ? "max" : "min"}]
    set order [expr {$delay eq "min" ? {SL L R} : {R L SL}}]
    set block [ord::get_db_block]
    set kept 0
    set tried {}
    set endpoints {}
    foreach path [find_timing_paths -path_delay $delay -slack_max [expr {max($margin, $port_margin)}] \
            -group_path_count $max_endpoints -endpoint_path_count 1 -sort_by_slack] {
        lappend endpoints [get_property $path endpoint]
    }
    foreach endpoint $endpoints {
        set target [expr {[endpoint_from_port $endpoint $delay] ? $port_margin : $margin}]
        set slack [endpoint_slack $endpoint $delay]
        foreach name [endpoint_instances $endpoint $delay] {
            if {$slack >= $target} break
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set inst [$block findInst $name]
            set master [$inst getMaster]
            set index [lsearch -exact $order [flavor_of $master]]
            if {$index < 0 || $index == [llength $order] - 1} continue
            set next [flavor_master $master [lindex $order [expr {$index + 1}]]]
            if {$next eq "NULL"} continue
            $inst swapMaster $next
            set new_slack [endpoint_slack $endpoint $delay]
            if {$new_slack > $slack && [instance_slack $inst $other] >= $keep} {
                set slack $new_slack
                incr kept
            } else {
                $inst swapMaster $master
            }
        }
    }
    return $kept
}

# How much later, in ps, the reference register of the input delays (at_mean_arrival in the
# constraints) is clocked at CORNER than the register that a session with CORNER alone
# picks, as sign-off's does. With several corners loaded the constraints pick the register
# nearest the mean at every corner at once; at FF on slice run 13 sign-off's pick was
# clocked earlier, so inputs launched earlier there and sign-off read the port hold 20 ps
# below this flow. Hold from input ports is repaired to that much more margin.
proc port_reference_offset {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
        error "eco swap: no mean arrival of $clock at $corner (corners [dict keys $means])"
    }
    set chosen ""
    foreach key [array names ::clock_arrival::chosen "$name,*"] {
        set chosen $::clock_arrival::chosen($key)
    }
    if {$chosen eq ""} {
        error "eco swap: the constraints chose no reference register for $clock"
    }
    set mean [dict get $means $corner]
    set best ""
    set best_off 1e9
    set chosen_time ""
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} continue
        set time [dict get $rising $name $corner]
        if {$pin eq $chosen} { set chosen_time $time }
        set off [expr {abs($time - $mean)}]
        if {$off < $best_off} {
            set best_off $off
            set best $time
        }
    }
    if {$chosen_time eq "" || $best eq ""} {
        error "eco swap: no arrival at $corner for the reference registers of $clock"
    }
    # The arrivals are in seconds
    return [expr {max(0.0, 1e12 * ($chosen_time - $best))}]
}

# How much earlier, in ps, the reference register of the input delays is clocked at CORNER
# than the register that a session with CORNER alone picks, as sign-off's does: inputs then
# launch later in sign-off, and setup from input ports reads worse there than in this flow
# (the counterpart of port_reference_offset for setup at SS).
proc port_reference_lag {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
        error "eco swap: no mean arrival of $clock at $corner (corners [dict keys $means])"
    }
    set chosen ""
    foreach key [array names ::clock_arrival::chosen "$name,*"] {
        set chosen $::clock_arrival::chosen($key)
    }
    if {$chosen eq ""} {
        error "eco swap: the constraints chose no reference register for $clock"
    }
    set mean [dict get $means $corner]
    set best ""
    set best_off 1e9
    set chosen_time ""
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} continue
        set time [dict get $rising $name $corner]
        if {$pin eq $chosen} { set chosen_time $time }
        set off [expr {abs($time - $mean)}]
        if {$off < $best_off} {
            set best_off $off
            set best $time
        }
    }
    if {$chosen_time eq "" || $best eq ""} {
        error "eco swap: no arrival at $corner for the reference registers of $clock"
    }
    return [expr {max(0.0, 1e12 * ($best - $chosen_time))}]
}

# Hold then setup passes until neither keeps a swap, with PORT_HOLD_MARGIN and
# PORT_SETUP_MARGIN on paths from input ports (the other margin where empty). Returns the
# hold and setup swaps.
proc repair_by_swaps {hold_margin setup_margin {port_hold_margin ""} {rounds 4} {port_setup_margin ""}} {
    set hold_swaps 0
    set setup_swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set hold [swap_pass min $hold_margin $setup_margin $port_hold_margin]
        set setup [swap_pass max $setup_margin $hold_margin $port_setup_margin]
        incr hold_swaps $hold
        incr setup_swaps $setup
        puts [format "eco swap round %d: %d hold swaps, %d setup swaps; setup %.1f ps, hold %.1f ps" \
            $round $hold $setup [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
        if {$hold == 0 && $setup == 0} break
    }
    return [list $hold_swaps $setup_swaps]
}
