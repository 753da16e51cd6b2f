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
proc scan_swap {{keep *first_stage*}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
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
    puts "swapped $swapped flops for scan flops, kept [llength $kept] synchronizer first stages"
    return $swapped
}

# Return the port whose clock reaches a register pin, through clock gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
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
