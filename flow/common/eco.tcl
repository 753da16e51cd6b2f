# Routed-database repair

# Extract a saved routed database and annotate it at each corner
# Extraction drops the router's patches from the database in memory, and a detailed route
# after it met about a million violations (slice run 7), so it runs in a session of its own.
# With several corners loaded, a SPEF read once annotates only the first, so it is read
# once for each.
proc annotate_routed_parasitics {database spef {corners {SS FF}}} {
    set ::env(DATABASE) $database
    set ::env(SPEF) $spef
    exec openroad -no_init -exit -threads 1 flow/common/extract.tcl > [file rootname $spef]_extraction.log 2>@1
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Master, place and the net on each pin of every instance
proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Take the wires off every net that an added, moved, resized or removed instance touches,
# and off the nets that an instance's pins left or joined, so that the incremental routers
# route those nets afresh. Returns the names of the nets whose wires went.
proc destroy_changed_wires {before} {
    set block [ord::get_db_block]
    set after [instance_states]
    set nets {}
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $state 0 2]} {
            # Same master in the same place: only the nets of the pins that changed net.
            # Compared as sets, a pin swap of repair_timing changed nothing and left two
            # nets' wires on each other's pins (slice run 9: 20 shorts and 16 opens).
            set old [lindex [dict get $before $name] 3]
            set new [lindex $state 3]
            foreach pin [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
                set old_net [expr {[dict exists $old $pin] ? [dict get $old $pin] : ""}]
                set new_net [expr {[dict exists $new $pin] ? [dict get $new $pin] : ""}]
                if {$old_net eq $new_net} continue
                foreach net [list $old_net $new_net] {
                    if {$net ne ""} { dict set nets $net 1 }
                }
            }
            continue
        }
        foreach net [dict values [lindex $state 3]] {
            dict set nets $net 1
        }
        if {[dict exists $before $name]} {
            foreach net [dict values [lindex [dict get $before $name] 3]] {
                dict set nets $net 1
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net [dict values [lindex $state 3]] {
                dict set nets $net 1
            }
        }
    }
    set destroyed {}
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            lappend destroyed $name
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
# to 170 ps at TT against the specification's 60 (slice run 9). Pins in SKIP are left alone.
# Returns the pins moved.
proc split_slow_clock_leaves {corner limit reach master {skip {}}} {
    set block [ord::get_db_block]
    set slow {}
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
        if {[get_full_name $pin] in $skip || [pin_slew $pin $corner] <= $limit} continue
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

            # Mark the new leaf net as a clock. The buffer and the net get a number appended.
            set leaf [$block findNet [get_full_name [get_nets -of_objects [lindex $load_pins 0]]]]
            if {$leaf eq "NULL" || [$leaf getName] eq $net} {
                error "eco: no new leaf net for [get_full_name [lindex $load_pins 0]]"
            }
            $leaf setSigType CLOCK
            puts [format "eco: %s drives %d clock pins of %s" [[[$leaf getFirstOutput] getInst] getName] [llength $members] $net]
            incr added
        }
    }
    set moved {}
    dict for {net pins} $slow {
        foreach pin $pins {
            lappend moved [get_full_name $pin]
        }
    }
    return $moved
}

# Hold every routed signal net as a special net with its own shapes, so that the routers
# route only the nets without wires. A detailed route of the whole slice after a few edits
# took as long as its first route (slice run 9), since the router takes up every net.
# Returns the nets held with their wires.
proc hold_routed_nets {} {
    set block [ord::get_db_block]
    set held {}
    set path [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::new_dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set item [odb::dbWirePathShape_shape_get $shape]
                if {[$item isVia]} {
                    set point [odb::dbWirePathShape_point_get $shape]
                    set via [$item getTechVia]
                    if {$via eq "NULL"} {
                        set via [$item getVia]
                    }
                    odb::dbSBox_create $swire $via [$point x] [$point y] NONE
                } else {
                    set box [$item getBox]
                    odb::dbSBox_create $swire [$item getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
            }
        }
        odb::delete_dbWirePathItr $paths
        $net clearGuides
        $net setSpecial

        # Keep the wire off the net, since the router drops the wires of special nets
        $wire detach
        lappend held [list $net $wire]
    }

    # Clear the access points of the first route, since the router crashed writing its new
    # ones over them (odb::dbITerm::setAccessPoint)
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
                        $mpin clearPinAccess $index
                    }
                }
            }
        }
    }
    return $held
}

proc release_held_nets {held} {
    foreach item $held {
        lassign $item net wire
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
    }
}

# Route the nets without wires, with every routed net held. Returns the router's
# remaining violations.
proc route_unrouted_nets {round} {
    global build_dir stage_name
    set held [hold_routed_nets]
    # The held nets are released whether or not the routers stop
    set failed [catch {
        global_route -congestion_report_file $build_dir/$stage_name/congestion_$round.rpt -allow_congestion
        # A second global route in one session left guides on held nets, and the detailed
        # router then stopped on them (DRT-0218, slice run 9): only the nets to route keep
        # any
        set stale 0
        foreach item $held {
            set net [lindex $item 0]
            if {[llength [$net getGuides]]} {
                $net clearGuides
                incr stale
            }
        }
        puts "eco: route $round, guides cleared from $stale held nets"
        # At most 20 passes: slice run 8's route kept about 56 M3 markers from its tenth
        # pass on, which the router's 64 default passes would carry for hours; what is left
        # counts in drc_count.
        detailed_route -output_drc $build_dir/$stage_name/drc_$round.rpt -verbose 1 -droute_end_iter 20
        set violations [detailed_route_num_drvs]
    } result options]
    release_held_nets $held
    if {$failed} {
        return -options $options $result
    }
    return $violations
}

# Boxes (dbu) to check around the nets NAMES: the die cut into strips of 40 um, each
# overlapping the next by 1 um, and each cut to the span of the nets' pins within it, 5 um
# wider. The router's checker took 57 s on a strip of 81 by 40 um and had not ended after
# 25 minutes on the whole slice (slice run 9).
proc check_boxes {names} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set margin [ord::microns_to_dbu 5]
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set x1 {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend x1 [$box xMin]; lappend x2 [$box xMax]; lappend y1 [$box yMin]; lappend y2 [$box yMax]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend x1 [$box xMin]; lappend x2 [$box xMax]; lappend y1 [$box yMin]; lappend y2 [$box yMax]
        }
        if {![llength $x1]} continue
        lappend nets [list [expr {[tcl::mathfunc::min {*}$x1] - $margin}] [expr {[tcl::mathfunc::min {*}$y1] - $margin}] \
            [expr {[tcl::mathfunc::max {*}$x2] + $margin}] [expr {[tcl::mathfunc::max {*}$y2] + $margin}]]
    }
    set height [ord::microns_to_dbu 40]
    set overlap [ord::microns_to_dbu 1]
    set boxes {}
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $height} {
        set top [expr {min($y + $height + $overlap, [$die yMax])}]
        set bottom [expr {max($y - $overlap, [$die yMin])}]
        set left {}
        set right {}
        foreach box $nets {
            lassign $box a b c d
            if {$d < $bottom || $b > $top} continue
            lappend left $a
            lappend right $c
        }
        if {![llength $left]} continue
        lappend boxes [list [expr {max([tcl::mathfunc::min {*}$left], [$die xMin])}] $bottom \
            [expr {min([tcl::mathfunc::max {*}$right], [$die xMax])}] $top]
    }
    return $boxes
}

# Check BOXES of the routed database with the router's checker, writing reports named
# after PREFIX. Returns one item for each marker, once: its type, layer, nets and place.
proc check_routed_database {prefix boxes} {
    set block [ord::get_db_block]
    set markers {}
    set index 0
    foreach box $boxes {
        set file ${prefix}_$index.rpt
        set category eco_check_[file tail $prefix]_$index
        drt::check_drc -box $box -output_file $file -marker_name $category
        set type ""
        set nets {}
        set count 0
        foreach line [split [read_file $file] \n] {
            set line [string trim $line]
            if {$line eq ""} continue
            if {[regexp {^violation type: (.*)$} $line -> type]} {
                set nets {}
                continue
            }
            if {[regexp {^srcs:(.*)$} $line -> sources]} {
                # Split on blanks, not as a Tcl list, which would drop the backslashes
                # that the database's names hold
                foreach source [regexp -all -inline {\S+} $sources] {
                    if {![string match net:* $source]} continue
                    set name [string range $source 4 end]
                    set net [$block findNet $name]
                    if {$net eq "NULL"} {
                        set net [$block findNet [string map {\\ ""} $name]]
                    }
                    if {$net eq "NULL"} {
                        error "eco: no net $name in the marker report $file"
                    }
                    lappend nets [$net getName]
                }
                continue
            }
            if {[regexp {^bbox = (.*) on Layer (\S+)$} $line -> place layer]} {
                dict set markers [list $type $layer $nets $place] 1
                incr count
                continue
            }
            error "eco: unparsed line in $file: $line"
        }
        set expected [[$block findMarkerCategory $category] getMarkerCount]
        if {$count != $expected} {
            error "eco: $count markers read from $file, $expected in the database"
        }
        incr index
    }
    return [dict keys $markers]
}

# Run one round of the routed-database repair in an OpenROAD session of its own
# (flow/common/eco_round.tcl): ACTION check or route, on the database INPUT. The router
# keeps the design that its checker or an earlier route loaded, and a second detailed route
# in one session stopped on guides that did not match it (DRT-0218, slice run 9's second
# ECO), so each check and each route after the first runs in a new session.
proc run_eco_round {action round input nets} {
    global build_dir design stage_name
    set prefix $build_dir/$stage_name/${action}_$round
    write_file $prefix.nets "[join $nets \n]\n"
    set ::env(ECO_DESIGN) $design
    set ::env(ECO_STAGE) $stage_name
    set ::env(ECO_ACTION) $action
    set ::env(ECO_ROUND) $round
    set ::env(ECO_INPUT) $input
    set ::env(ECO_PREFIX) $prefix
    file delete $prefix.out
    if {[catch {exec openroad -no_init -exit -threads [ord::thread_count] flow/common/eco_round.tcl \
            > $prefix.log 2>@1} message]} {
        error "eco: $action round $round failed ($prefix.log): $message"
    }
    if {![file exists $prefix.out]} {
        error "eco: $action round $round wrote no result ($prefix.log)"
    }
    set result {}
    foreach line [split [read_file $prefix.out] \n] {
        if {$line ne ""} { lappend result $line }
    }
    return $result
}

# Legalize the cells that EDITS added or changed, route the nets that they touch, check
# the routed database around them and route the nets of new markers again, and time the
# result on its own extracted wires. The stage's database is the last round's, written by
# its own session; the netlist in this session is the same, and its timing comes from that
# database's extraction. Returns the number of nets routed again, the router's remaining
# violations and the markers left on them at the last check. CHECK_ROUNDS bounds the rounds
# that route the nets of new markers again; with 0 the routed database is checked once and
# its markers only counted.
proc repair_routed {edits corners {check_rounds 4}} {
    global build_dir stage_name
    set before [instance_states]
    uplevel 1 $edits
    set locked [lock_unchanged_instances $before]
    detailed_placement
    unlock_instances $locked
    check_placement
    set rerouted [destroy_changed_wires $before]
    # The nets to route: those whose wires went and the edits' new nets
    set to_route {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            lappend to_route [$net getName]
        }
    }
    puts "[llength $rerouted] nets to route again, [llength $to_route] nets to route"
    # Every route runs in a session of its own, the first too: the router's design stays in
    # the session's memory (about 20 GB on the slice), and with a round's session beside it
    # the machine ran out of memory and the stage was killed (slice run 10)
    set database $build_dir/$stage_name/edited.odb
    write_db $database
    set violations [lindex [run_eco_round route 0 $database $to_route] 0]
    set database $build_dir/$stage_name/route_0.odb
    puts "eco: route 0, $violations router violations"

    # The router checks new wires against held ones only in part: sign-off found 69
    # corner-spacing, end-of-line and spacing markers between them (slice run 9's first
    # ECO). So the database is checked around the nets routed here, and the nets of each
    # marker that holds one are routed again, with the rest held, for at most CHECK_ROUNDS
    # rounds.
    # Markers among untouched nets are the first route's and stay; check_markers counts
    # those left on nets routed here.
    set routed_here {}
    foreach name $to_route {
        dict set routed_here $name 1
    }
    for {set round 1} {1} {incr round} {
        set markers [run_eco_round check $round $database [dict keys $routed_here]]
        set again {}
        set ours_count 0
        foreach marker $markers {
            set nets [lindex $marker 2]
            set ours 0
            foreach name $nets {
                if {[dict exists $routed_here $name]} { set ours 1 }
            }
            if {!$ours} continue
            incr ours_count
            # Port nets stay, as their pins' guides come from the first route
            foreach name $nets {
                set net [[ord::get_db_block] findNet $name]
                if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getBTermCount]} continue
                dict set again $name 1
            }
        }
        puts "eco: check $round, $ours_count of [llength $markers] markers on nets routed here, [dict size $again] nets to route again"
        if {![dict size $again] || $round > $check_rounds} break
        foreach name [dict keys $again] {
            dict set routed_here $name 1
        }
        set violations [lindex [run_eco_round route $round $database [dict keys $again]] 0]
        set database $build_dir/$stage_name/route_$round.odb
        puts "eco: route $round, $violations router violations"
    }
    set check_markers $ours_count

    file copy -force $database $build_dir/$stage_name/$stage_name.odb
    annotate_routed_parasitics $build_dir/$stage_name/$stage_name.odb $build_dir/$stage_name/$stage_name.spef $corners
    puts [format "repaired: setup %.1f ps, hold %.1f ps, %d routing violations, %d markers" \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] $violations $check_markers]
    return [list [dict size $routed_here] $violations $check_markers]
}

# Signal nets with two or more pins and no wires
proc count_unrouted_nets {} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            incr unrouted
        }
    }
    return $unrouted
}

# open_tree_stage with the typical libraries loaded too, for the clock slew limit at TT
proc open_eco_stage {stage previous corners} {
    global build_dir design sdc_file stage_start stage_name
    set stage_start [clock milliseconds]
    set stage_name $stage
    file mkdir $build_dir/$stage
    puts "== $design $stage"
    read_platform_libs $corners
    read_db $build_dir/$previous/$previous.odb
    set_platform_rules
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
    read_constraints $sdc_file
    check_constraints
}

# Clock pins of the registers on port paths: the capture registers of data inputs and the
# launch registers of outputs, clock gates and macros left out
proc port_register_iterms {} {
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en test_mode}} {
            lappend data_inputs $port
        }
    }
    set cells {}
    foreach path [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
        dict set cells [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
        if {![catch {get_cells -of_objects [get_property $path startpoint]} cell]} {
            dict set cells [sta::sta_to_db_inst $cell] 1
        }
    }
    set iterms {}
    foreach inst [dict keys $cells] {
        if {[string match ICG* [[$inst getMaster] getName]] || [$inst isBlock]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL"} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Give the load pins that still pass their slew limit on the routed wires a buffer halfway
# between their driver and them, one for each net. repair_design judges a net by its Steiner
# tree, which does not see a detour: u_regs/_1778_/A came to 427 ps at SS against 320 on a
# 54 um route over a 34 um span, in M2 and M3 jogs (slice run 9's first ECO). Ports and
# clock nets are left to the port buffers and the tree. Returns the buffers added.
proc buffer_slow_routed_loads {master} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set loads {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
            error "eco: unparsed slew line: $line"
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            if {![llength [get_ports -quiet $name]]} {
                error "eco: no pin or port $name"
            }
            continue
        }
        if {[get_property $pin direction] ne "input"} continue
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        dict set loads [get_full_name $net] [get_full_name $pin] 1
    }
    set added 0
    dict for {net pins} $loads {
        set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "eco: $net has no single driving pin, left"
            continue
        }
        set sx 0.0
        set sy 0.0
        foreach pin [dict keys $pins] {
            lassign [pin_location [get_pins $pin]] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set count [dict size $pins]
        lassign [pin_location $driver] dx dy
        set x [expr {($dx + $sx / $count) / 2}]
        set y [expr {($dy + $sy / $count) / 2}]
        set name slew_buffer_$added
        insert_buffer -buffer_cell $master -load_pins [get_pins [dict keys $pins]] -buffer_name $name \
            -net_name ${name}_net -location [list $x $y]
        puts [format "eco: %s buffers %d loads of %s at (%.1f, %.1f)" $name $count $net $x $y]
        incr added
    }
    return $added
}

# Location (um) of an instance pin: its instance's center
proc pin_location {pin} {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Full names of the clock pins of the registers on port paths
proc port_register_pin_names {} {
    return [lmap iterm [port_register_iterms] {get_full_name [iterm_pin $iterm]}]
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock port at the root of a clock pin, traced up through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Clock pin of the clock gate above a register, found through the tree's buffers, or "" on
# an ungated branch
proc clock_gate_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst findITerm CLK]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Bring the sym_clk registers on port paths that lie more than BAND (s) from the registers'
# mean arrival at SS toward it. A register moves to the ungated leaf buffer within REACH um
# whose loads' arrival lies nearest the mean, which it then shares. A late register that
# no buffer brings within the band moves to the latest earlier one, and it or an early
# register then gets a chain of DELAY buffers at its clock pin.
# Registers behind a clock gate keep their gate and take only the chain. Pins in SKIP are
# left alone, since their arrival is not timed until the next extraction. Returns the
# moves, the delay buffers, the registers left outside the band and the pins changed.
proc balance_routed_port_registers {band reach delay_master {skip {}}} {
    set block [ord::get_db_block]
    set clock_pins {}
    foreach pin [register_clock_pins] {
        set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
        if {[clock_root $iterm] eq "sym_clk"} {
            lappend clock_pins $pin
        }
    }
    set mean [mean_pin_arrival $clock_pins]
    set taps {}
    set tap_loads {}
    set moved 0
    set delayed 0
    set left 0
    set changed {}
    foreach iterm [port_register_iterms] {
        set pin [iterm_pin $iterm]
        if {[get_full_name $pin] in $skip || [clock_root $iterm] ne "sym_clk"} continue
        set arrival [mean_pin_arrival $pin]
        set offset [expr {$arrival - $mean}]
        if {abs($offset) <= $band} continue
        set best ""
        set early ""
        if {[clock_gate_above $iterm] eq ""} {
            if {![llength $taps]} {
                foreach tap [ungated_clock_buffers] {
                    if {![string match tree_delay_* [[lindex $tap 0] getName]] && ![string match slice_clock_* [[lindex $tap 0] getName]]} {
                        lappend taps $tap
                    }
                }
            }
            set box [[$iterm getInst] getBBox]
            foreach tap $taps {
                lassign $tap buffer tap_arrival
                set output [[$buffer findITerm Y] getNet]
                if {$output eq [$iterm getNet]} continue
                set tap_box [$buffer getBBox]
                set distance [ord::dbu_to_microns [expr {abs([$tap_box xMin] - [$box xMin]) + abs([$tap_box yMin] - [$box yMin])}]]
                if {$distance > $reach} continue
                if {![dict exists $tap_loads $output]} {
                    dict set tap_loads $output [mean_pin_arrival [get_pins -of_objects [get_nets -of_objects [iterm_pin [$buffer findITerm Y]]] -filter "direction == input"]]
                }
                set landing [expr {[dict get $tap_loads $output] - $mean}]
                if {abs($landing) <= $band && ($best eq "" || abs($landing) < abs([lindex $best 1]))} {
                    set best [list $output $landing]
                }
                if {$landing < 0 && ($early eq "" || $landing > [lindex $early 1])} {
                    set early [list $output $landing]
                }
            }
        }

        # A late register with no leaf in the band moves to the latest early one, and is
        # delayed from there
        if {$best eq "" && $offset > 0 && $early ne ""} {
            set best $early
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect [lindex $best 0]
            lappend changed [get_full_name $pin]
            puts [format "eco: %s moves to %s, %.1f ps from the mean to about %.1f" [get_full_name $pin] \
                [[lindex $best 0] getName] [expr {1e12 * $offset}] [expr {1e12 * [lindex $best 1]}]]
            incr moved
            set offset [lindex $best 1]
        }
        if {$offset < -$band} {
            # A BUFx2 stage with one load adds about 17 ps at SS
            set stages [expr {int(ceil((-$offset - $band / 2) / 17e-12))}]
            for {set stage 0} {$stage < $stages} {incr stage} {
                set box [[$iterm getInst] getBBox]
                insert_buffer -buffer_cell $delay_master -load_pins [list $pin] -buffer_name port_delay_$delayed \
                    -net_name port_delay_${delayed}_net -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
                [$block findNet [get_full_name [get_nets -of_objects $pin]]] setSigType CLOCK
                incr delayed
            }
            puts [format "eco: %s gets %d delay buffers, %.1f ps from the mean" [get_full_name $pin] $stages [expr {1e12 * $offset}]]
            lappend changed [get_full_name $pin]
        } elseif {abs($offset) > $band} {
            puts [format "eco: %s stays %.1f ps from the mean" [get_full_name $pin] [expr {1e12 * $offset}]]
            incr left
        }
    }
    return [list $moved $delayed $left $changed]
}
