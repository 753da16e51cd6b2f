# Routed-database repair

# Extract a saved routed database and annotate it at each corner
# Extraction drops the router's patches from the database in memory, and a detailed route
# after it met about a million violations (slice run 7), so it runs in a session of its own.
# With several corners loaded, a SPEF read once annotates only the first, so it is read
# once for each.
proc annotate_routed_parasitics {database spef {corners {SS FF}}} {
    set ::env(DATABASE) $database
    set ::env(SPEF) $spef
    exec openroad -no_init -exit -threads 1 flow/common/extract.tcl > [file rootname $spef].log 2>@1
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Master, place and nets of every instance
proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Take the wires off every net that an added, moved, resized or removed instance touches,
# and off the nets that an instance's pins left or joined, so that the incremental routers
# route those nets afresh
proc destroy_changed_wires {before} {
    set block [ord::get_db_block]
    set after [instance_states]
    set nets {}
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $state 0 2]} {
            # Same master in the same place: only the nets that its pins left or joined
            set old [lindex [dict get $before $name] 3]
            set new [lindex $state 3]
            foreach net $new {
                if {$net ni $old} { dict set nets $net 1 }
            }
            foreach net $old {
                if {$net ni $new} { dict set nets $net 1 }
            }
            continue
        }
        foreach net [lindex $state 3] {
            dict set nets $net 1
        }
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 3] {
                dict set nets $net 1
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net [lindex $state 3] {
                dict set nets $net 1
            }
        }
    }
    set destroyed 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Rename every net that shares its name with an instance
# The tree scripts named some buffers and their output nets alike, which a Verilog netlist
# cannot hold in one scope.
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new_name ${name}_net
        while {[$block findNet $new_name] ne "NULL"} {
            append new_name _
        }
        $net rename $new_name
        incr renamed
    }
    return $renamed
}

# Hold every placed instance that is neither new nor resized, so that legalization moves
# only the cells that the repair added or changed. In slice run 9 an unlocked legalization
# moved neighbours too, and the repair's 294 cells touched 1,706 nets.
proc lock_unchanged_instances {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock_instances {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Worst slew at a pin in one corner, in ps
proc pin_slew {pin corner} {
    utl::redirectStringBegin
    report_slews -scenes $corner -digits 2 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "eco: no slew of [get_full_name $pin] in: $text"
    }
    return [expr {max($rise, $fall)}]
}

# Give the clock pins whose slew at CORNER passes LIMIT (ps) a clock buffer of their own near
# them, one for each group of such pins within REACH um of the group's first pin. The tree
# builder left some leaf nets with sinks 50 to 110 um from their buffer, whose far ends came
# to 170 ps at TT against the specification's 60 (slice run 9).
proc split_slow_clock_leaves {corner limit reach master} {
    set block [ord::get_db_block]
    set slow {}
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
        if {[pin_slew $pin $corner] <= $limit} continue
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $net -filter "direction == output"]] != 1} continue
        dict lappend slow [get_full_name $net] $pin
    }
    set added 0
    dict for {net pins} $slow {
        set groups {}
        foreach pin $pins {
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] x0 y0 members
                if {abs($x - $x0) + abs($y - $y0) <= $reach} {
                    lset groups $index 2 [concat $members [list [list $pin $x $y]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list [list $pin $x $y]]]
            }
        }
        foreach group $groups {
            set members [lindex $group 2]
            set sx 0.0
            set sy 0.0
            set load_pins {}
            foreach member $members {
                lassign $member pin x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend load_pins $pin
            }
            set name eco_clock_$added
            insert_buffer -buffer_cell $master -load_pins $load_pins -buffer_name $name -net_name ${name}_net \
                -location [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
            foreach new_net [get_nets -of_objects [get_pins $name/Y]] {
                [$block findNet [get_full_name $new_net]] setSigType CLOCK
            }
            puts [format "eco: %s drives %d clock pins of %s" $name [llength $members] $net]
            incr added
        }
    }
    return $added
}

# One round of routed repair. The edits run with the routed wires timed; then only new and
# resized cells are legalized, the nets that they touch lose their wires and are routed
# again, and the result is extracted and timed anew. Returns the nets routed again and the
# router's remaining violations.
proc routed_eco_round {name corners edits} {
    global build_dir
    set before [instance_states]
    global_route -start_incremental
    uplevel 1 $edits
    set locked [lock_unchanged_instances $before]
    detailed_placement
    unlock_instances $locked
    check_placement
    set rerouted [destroy_changed_wires $before]
    puts "$name: $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $build_dir/eco/congestion_$name.rpt -allow_congestion
    # At most 20 passes: slice run 8's route kept about 56 M3 markers from its tenth pass
    # on, which the router's 64 default passes would carry for hours; what is left counts
    # in drc_count.
    detailed_route -output_drc $build_dir/eco/drc_$name.rpt -verbose 1 -droute_end_iter 20
    set violations [detailed_route_num_drvs]
    write_db $build_dir/eco/eco.odb
    annotate_routed_parasitics $build_dir/eco/eco.odb $build_dir/eco/$name.spef $corners
    puts [format "%s: setup %.1f ps, hold %.1f ps, %d routing violations" $name \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] $violations]
    return [list $rerouted $violations]
}

# open_tree_stage with the typical libraries loaded too, for the clock slew limit at TT
proc open_eco_stage {corners} {
    global build_dir design sdc_file stage_start stage_name
    set stage_start [clock milliseconds]
    set stage_name eco
    file mkdir $build_dir/eco
    puts "== $design eco"
    read_platform_libs $corners
    read_db $build_dir/drt/drt.odb
    set_platform_rules
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
    read_constraints $sdc_file
    check_constraints
}
