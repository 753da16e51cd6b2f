# Scan swap and stitch

# Return the net on a port, making one if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Return the net on an instance pin, making one if the pin has none
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Swap every flop for its scan twin, with SE on scan_en, except those whose name matches
# keep (a synchronizer's first stage). DFFHQN and DFFLQN have SDFH and SDFL twins of
# equal drive and the same function, but more pins, so each flop is replaced in place.
# The kit has no scan twin of a flop with an asynchronous set or reset (DFFASRHQN): such
# flops stay out of the chains and are counted.
proc scan_swap {{keep *first_stage*}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0
    set kept {}
    set asynchronous {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match DFFASRHQN* [$master getName]]} {
            lappend asynchronous [$inst getName]
            continue
        }
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavor]} {
            if {[$master isSequential] && ![$master isBlock] && ![string match {[IS][CD][GF]*} [$master getName]]} {
                error "[$inst getName] ([$master getName]) has no scan twin"
            }
            continue
        }
        set name [$inst getName]
        if {[string match $keep $name]} {
            lappend kept $name
            continue
        }
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
        if {$twin eq "NULL"} {
            error "no SDF${edge}x${drive}_ASAP7_75t_$flavor for $name"
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename "${name}_unscanned"
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        incr swapped
    }
    puts "swapped $swapped flops for scan flops, kept [llength $kept] synchronizer first stages and [llength $asynchronous] flops with an asynchronous set or reset"
    return $swapped
}

# Return the port whose clock reaches a register pin, through clock gates and buffers
# Behind the top's clock tree and its delay buffers, a register's clock passes over 20 cells.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            set pin
        }]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

# Stitch the scan flops of one clock into the chains listed (the bits of scan_in and
# scan_out) by location, and write the chain list. Chains over the limit are stitched
# all the same, with a warning, and the floorplan check fails them.
# Flops are cut into vertical strips of equal count, west to east. Each chain climbs the
# western half of its strip and comes back down the eastern half, so that both ends lie
# at the south edge with the scan pins. SDFH has only QN, so every stage inverts: counted
# from 0 at scan_in, a flop at an odd place stores the complement of the bit shifted in,
# and a chain of odd length inverts from scan_in to scan_out.
proc scan_stitch {clock chains limit chain_file {port_buffer BUFx2_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set source [clock_port [$inst findITerm CLK]]
        if {$source eq ""} {
            error "no clock port found for [$inst getName]"
        }
        if {$source ne $clock} continue
        if {![$inst isPlaced]} {
            error "[$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set count [llength $flops]
    set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]
    if {$length > $limit} {
        puts "WARNING: $count flops on $clock need chains of $length, over the limit of $limit"
    }

    set lines [list "# Scan chains of [$block getName], written by flow/common/scan.tcl" \
        "# chain INDEX SCAN_IN SCAN_OUT LENGTH INVERTING, then each flop from scan_in with its polarity"]
    set flops [lsort -integer -index 1 $flops]
    set strips [llength $chains]
    for {set index 0} {$index < $strips} {incr index} {
        set chain [lindex $chains $index]
        set strip [lrange $flops [expr {$index * $count / $strips}] [expr {($index + 1) * $count / $strips - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

        # Buffer scan_in at its pin, since the port had no load when the ports were buffered
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
        set pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
        $buffer setPlacementStatus PLACED

        # Connect the buffer, each QN to the next SI, and the last QN to scan_out
        set previous [pin_net $buffer Y]
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [pin_net $inst QN]
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set end [port_load "scan_out\[$chain\]"]
        set tie [$end getNet]
        $end disconnect

        # Buffer scan_out at its pin, since buffer_ports skips a port that is tied off
        if {$end eq $port} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain"]
            set output [odb::dbNet_create $block "scan_out_buffer_$chain"]
            $port connect $output
            [$buffer findITerm Y] connect $output
            set pin [[lindex [$port getBPins] 0] getBBox]
            $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
            $buffer setPlacementStatus PLACED
            set end [$buffer findITerm A]
        }
        $end connect $previous
        if {$tie ne "NULL"} {
            remove_dead_tie $tie
        }

        set size [llength $order]
        lappend lines "chain $chain scan_in\[$chain\] scan_out\[$chain\] $size [expr {$size % 2}]"
        set place 0
        foreach flop $order {
            lappend lines "[string map {\\[ [ \\] ]} [[lindex $flop 0] getName]] [expr {$place % 2 ? "complement" : "true"}]"
            incr place
        }
        puts "chain $chain: $size flops"
    }
    write_file $chain_file "[join $lines \n]\n"
}

# Return the input of the buffer that drives an output port, or the port itself
proc port_load {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [[$driver getInst] findITerm A]
        }
    }
    return $bterm
}

# Remove a tie cell and its net once nothing reads it
proc remove_dead_tie {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# Reorder the chains by clock leaf once the tree is built
# Stitched by location alone, most hops of a chain cross from one leaf net to another, and
# where the capturing flop's clock comes later than the launching flop's, the hop needs hold
# buffers: on slice run 9's tree, 4,254 of 6,156 hops crossed leaves and 2,010 of them had
# under 10 ps of hold slack at FF (none of the 1,891 hops within one leaf did), and the
# repair after the tree put 5,926 hold buffers into the slice, about 4,400 of them on scan
# inputs. Each chain keeps its flops and its first and last flop, the registers on its port
# paths. Its other flops are visited leaf by leaf: from where the chain stands, among the
# leaves within scan_leaf_reach of the nearest one, the next is the latest whose mean clock
# arrival (at the first corner) is no more than scan_leaf_tolerance after the current
# flop's, or the nearest leaf if none is; within a leaf, each next flop is the nearest. On
# the same tree this left 1,030 hops between leaves, 98 of them captured over 2 ps after
# launch, and 20.5 mm of wire from flop to flop (11.7 mm before). With no reach, 342 late
# hops and 18.4 mm; with 25 um, 56 and 24.8 mm. A chain's length, and so whether it
# inverts, is unchanged; the chain list is written again with each flop's new polarity.
set scan_leaf_reach 10.0
set scan_leaf_tolerance 2e-12
proc scan_order_by_leaf {clock chains chain_file} {
    set block [ord::get_db_block]
    set lines [list "# Scan chains of [$block getName], written by flow/common/scan.tcl (ordered by clock leaf)" \
        "# chain INDEX SCAN_IN SCAN_OUT LENGTH INVERTING, then each flop from scan_in with its polarity"]
    set reach [expr {$::scan_leaf_reach * [$block getDbUnitsPerMicron]}]
    set hops_across 0
    set hops_late 0
    set wire 0
    set total 0
    # Clock arrivals first: the edits below change only data paths
    set arrivals [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set arrivals $inst [scan_clock_arrival $inst]
        }
    }
    foreach chain $chains {
        set flops [scan_chain_walk $chain]
        set size [llength $flops]
        incr total $size
        if {$size > 3} {
            set first [lindex $flops 0]
            set last [lindex $flops end]
            # Leaves of the inner flops, with their mean arrival
            set leaves [dict create]
            foreach inst [lrange $flops 1 end-1] {
                set clock_pin [$inst findITerm CLK]
                set arrival [dict get $arrivals $inst]
                dict lappend leaves [[$clock_pin getNet] getName] [list $inst $arrival]
            }
            set groups {}
            dict for {leaf members} $leaves {
                set sum 0.0
                foreach member $members {
                    set sum [expr {$sum + [lindex $member 1]}]
                }
                lappend groups [list $leaf [expr {$sum / [llength $members]}] [lmap member $members {lindex $member 0}]]
            }
            # Tour the leaves from the first flop: among the leaves within scan_leaf_reach
            # of the nearest one, go to the latest that is no later than the current leaf
            # by more than scan_leaf_tolerance, or else to the nearest
            set order [list $first]
            lassign [scan_inst_center $first] x y
            set current [dict get $arrivals $first]
            while {[llength $groups]} {
                set distances {}
                foreach group $groups {
                    set nearest ""
                    foreach inst [lindex $group 2] {
                        lassign [scan_inst_center $inst] ix iy
                        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                        if {$nearest eq "" || $distance < $nearest} {
                            set nearest $distance
                        }
                    }
                    lappend distances $nearest
                }
                set closest [tcl::mathfunc::min {*}$distances]
                set choice ""
                set index 0
                foreach group $groups distance $distances {
                    if {$distance <= $closest + $reach && [lindex $group 1] <= $current + $::scan_leaf_tolerance} {
                        if {$choice eq "" || [lindex $group 1] > [lindex [lindex $groups $choice] 1]} {
                            set choice $index
                        }
                    }
                    incr index
                }
                if {$choice eq ""} {
                    set choice [lsearch -exact -real $distances $closest]
                }
                set left [lindex [lindex $groups $choice] 2]
                set groups [lreplace $groups $choice $choice]
                # Within the leaf, from the nearest flop onward
                while {[llength $left]} {
                    set best 0
                    set best_distance ""
                    set index 0
                    foreach inst $left {
                        lassign [scan_inst_center $inst] ix iy
                        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                        if {$best_distance eq "" || $distance < $best_distance} {
                            set best $index
                            set best_distance $distance
                        }
                        incr index
                    }
                    set inst [lindex $left $best]
                    set left [lreplace $left $best $best]
                    lappend order $inst
                    lassign [scan_inst_center $inst] x y
                    set current [dict get $arrivals $inst]
                }
            }
            lappend order $last
            if {[llength $order] != $size} {
                error "scan_order_by_leaf: chain $chain has [llength $order] flops after ordering, not $size"
            }
            if {[lindex $order 0] ne $first || [lindex $order end] ne $last} {
                error "scan_order_by_leaf: chain $chain lost its end flops"
            }
            # Connect each SI to the previous flop's QN
            for {set index 1} {$index < $size} {incr index} {
                set inst [lindex $order $index]
                set input [$inst findITerm SI]
                set old [$input getNet]
                $input disconnect
                $input connect [pin_net [lindex $order [expr {$index - 1}]] QN]
                scan_remove_unloaded_buffers $old
            }
            # The last flop's QN keeps its scan_out load
            set flops $order
        }
        for {set index 1} {$index < $size} {incr index} {
            set launch [lindex $flops [expr {$index - 1}]]
            set capture [lindex $flops $index]
            if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
                incr hops_across
            }
            if {[dict get $arrivals $capture] > [dict get $arrivals $launch] + $::scan_leaf_tolerance} {
                incr hops_late
            }
            lassign [scan_inst_center $launch] x0 y0
            lassign [scan_inst_center $capture] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        lappend lines "chain $chain scan_in\[$chain\] scan_out\[$chain\] $size [expr {$size % 2}]"
        set place 0
        foreach inst $flops {
            lappend lines "[string map {\\[ [ \\] ]} [$inst getName]] [expr {$place % 2 ? "complement" : "true"}]"
            incr place
        }
    }
    set expected 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [clock_port [$inst findITerm CLK]] eq $clock} {
            incr expected
        }
    }
    if {$total != $expected} {
        error "scan_order_by_leaf: the chains hold $total flops of $clock, not $expected"
    }
    write_file $chain_file "[join $lines \n]\n"
    set wire [expr {$wire / double([$block getDbUnitsPerMicron])}]
    puts [format "scan chains of %s ordered by clock leaf: %d flops, %d hops between leaves, %d captured over %.0f ps later than launched, %.0f um from flop to flop" \
        $clock $total $hops_across $hops_late [expr {1e12 * $::scan_leaf_tolerance}] $wire]
    return [list $hops_across $hops_late [format %.0f $wire]]
}

# The flops of one chain from scan_in to scan_out, followed through buffers
proc scan_chain_walk {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set seen [dict create]
    while 1 {
        set next [scan_next_flop $net]
        if {$next eq ""} break
        if {[dict exists $seen $next]} {
            error "scan chain $chain returns to [$next getName]"
        }
        dict set seen $next 1
        lappend flops $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan chain $chain ends at [$next getName] with no QN net"
        }
    }
    if {![llength $flops]} {
        error "scan chain $chain has no flops"
    }
    return $flops
}

# The scan flop whose SI a net reaches, directly or through buffers, or "" for none
proc scan_next_flop {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach n $nets {
            foreach iterm [$n getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[string match BUF* $master] && ![string match scan_out_buffer_* [$inst getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next_nets $output
                    }
                }
            }
        }
        set nets $next_nets
    }
    if {[llength $found] > 1} {
        error "[$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

proc scan_inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Latest rising clock arrival at a flop's clock pin, in seconds, at the first corner
proc scan_clock_arrival {inst} {
    return [mean_pin_arrival [get_pins [$inst getName]/CLK]]
}

# Remove buffers that drive nothing once a scan input has left their net
proc scan_remove_unloaded_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_* [$inst getName]]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}
