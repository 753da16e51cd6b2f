# A patch on the routed, swapped database: a few edits whose nets alone are routed, every
# other wire held (repair_routed, flow/common/eco.tcl)
#
# After the second routed repair (slice run 14) sign-off left a handful of misses: hold at
# FF on five scan inputs fed straight from another flop, one port register 54.4 ps from the
# mean arrival at SS, and 36 pins over the 320 ps slew limit on long routed nets. A full
# route to mend them lays every wire again and moves setup and hold by tens of ps, which
# is what left these misses, so the patch routes only the nets that it changes.

# Move the sym_clk registers on port paths that lie more than BAND (s) after the registers'
# mean arrival at SS, and that a clock gate drives, to another leaf buffer of the same gate
# of drive MIN_DRIVE or more (BUFxN) within REACH um whose loads arrive within the band, the
# nearest to the mean. A clock buffer left without loads is removed with its output net. In
# slice run 14 corr_data[28]'s register hung 82 um from its leaf buffer
# (clknet_4_2__leaf_output_clk, 106 um of M3) behind a buffer that the second repair had put
# there for its clock-pin slew, and arrived 54.4 ps after the mean. In slice run 19, moved
# 57 um to a BUFx4 port delay buffer, corr_data[31]'s clock pin came to 68.7 ps of slew at
# TT in sign-off (limit 60). Returns the registers moved, the buffers removed and the
# registers left.
proc rehang_late_gated_registers {band reach {min_drive 0}} {
    set block [ord::get_db_block]
    set clock_pins {}
    foreach pin [register_clock_pins] {
        set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
        if {[clock_root $iterm] eq "sym_clk"} {
            lappend clock_pins $pin
        }
    }
    set mean [mean_pin_arrival $clock_pins]
    set reach_dbu [ord::microns_to_dbu $reach]
    set moved 0
    set removed 0
    set left 0
    foreach iterm [port_register_iterms] {
        if {[clock_root $iterm] ne "sym_clk"} continue
        set gate [clock_gate_above $iterm]
        if {$gate eq ""} continue
        set pin [iterm_pin $iterm]
        set offset [expr {[mean_pin_arrival $pin] - $mean}]
        if {$offset <= $band} continue
        set box [[$iterm getInst] getBBox]
        set old_net [$iterm getNet]
        set best ""
        foreach inst [$block getInsts] {
            if {![regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> drive] || $drive < $min_drive} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || $output eq $old_net || [$output getSigType] ne "CLOCK"} continue
            set tap_box [$inst getBBox]
            if {abs([$tap_box xMin] - [$box xMin]) + abs([$tap_box yMin] - [$box yMin]) > $reach_dbu} continue
            set loads {}
            foreach load [$output getITerms] {
                if {[$load isOutputSignal]} continue
                if {![string match *DF* [[[$load getInst] getMaster] getName]]} continue
                lappend loads $load
            }
            if {![llength $loads] || [clock_gate_above [lindex $loads 0]] ne $gate} continue
            set landing [expr {[mean_pin_arrival [lmap load $loads {iterm_pin $load}]] - $mean}]
            if {abs($landing) <= $band && ($best eq "" || abs($landing) < abs([lindex $best 1]))} {
                set best [list $output $landing $inst]
            }
        }
        if {$best eq ""} {
            puts [format "eco patch: %s stays %.1f ps after the mean, no leaf of its gate of drive %d or more within %g um" \
                [get_full_name $pin] [expr {1e12 * $offset}] $min_drive $reach]
            incr left
            continue
        }
        lassign $best output landing tap
        $iterm disconnect
        $iterm connect $output
        puts [format "eco patch: %s moves to %s (%s), %.1f ps after the mean to about %.1f" [get_full_name $pin] \
            [$output getName] [$tap getName] [expr {1e12 * $offset}] [expr {1e12 * $landing}]]
        incr moved
        # The old leaf's buffer, if nothing is left on it
        set driver [$old_net getFirstOutput]
        set loads 0
        foreach load [$old_net getITerms] {
            if {![$load isOutputSignal]} { incr loads }
        }
        if {!$loads && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            puts "eco patch: [$buffer getName] has no loads left and is removed"
            foreach buffer_iterm [$buffer getITerms] {
                if {[$buffer_iterm getNet] ne "NULL"} { $buffer_iterm disconnect }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old_net
            incr removed
        }
    }
    return [list $moved $removed $left]
}

# Move the input of the leaf buffer of each sym_clk register on a port path that still lies
# more than BAND (s) after the registers' mean arrival at SS, behind a clock gate, to the
# clock net of the same gate, within REACH um of the buffer, that brings its loads nearest
# the mean, so that the registers keep their short leaf wires (run after
# rehang_late_gated_registers, which leaves the registers that no leaf reaches). The
# landing counts the new driver's output arrival, the buffer's present delay to the
# register, and the new input wire's delay scaled from the present one by length. In slice
# run 19, six request_addr registers 118 to 125 um up the slice hung on eco_clock_417123,
# a buffer put there for their clock-pin slew at the end of a 53.6 fF wire from their
# gate's second leaf, 54.7 ps after the mean; the gate's first leaf lay over 60 um away,
# and with the registers on it their clock pins came to about 92 ps of slew at TT
# (placement estimate, against the limit of 60). Returns the buffers moved and the
# registers left.
proc rehang_late_clock_buffers {band reach} {
    set block [ord::get_db_block]
    set clock_pins {}
    foreach pin [register_clock_pins] {
        set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
        if {[clock_root $iterm] eq "sym_clk"} {
            lappend clock_pins $pin
        }
    }
    set mean [mean_pin_arrival $clock_pins]
    set reach_dbu [ord::microns_to_dbu $reach]
    set moved {}
    set left 0
    foreach iterm [port_register_iterms] {
        if {[clock_root $iterm] ne "sym_clk"} continue
        set gate [clock_gate_above $iterm]
        if {$gate eq ""} continue
        set pin [iterm_pin $iterm]
        set arrival [mean_pin_arrival $pin]
        set offset [expr {$arrival - $mean}]
        if {$offset <= $band} continue
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        if {[$buffer getName] in $moved} continue
        set input [$buffer findITerm A]
        if {![string match BUF* [[$buffer getMaster] getName]] || $input eq "NULL"} {
            puts [format "eco patch: %s stays %.1f ps after the mean, its clock driver is no buffer" \
                [get_full_name $pin] [expr {1e12 * $offset}]]
            incr left
            continue
        }
        set old_net [$input getNet]
        set old_driver [[$old_net getFirstOutput] getInst]
        set input_arrival [mean_pin_arrival [iterm_pin $input]]
        set through [expr {$arrival - $input_arrival}]
        set old_wire [expr {$input_arrival - [mean_pin_arrival [iterm_pin [$old_driver findITerm Y]]]}]
        set box [$buffer getBBox]
        set old_box [$old_driver getBBox]
        set old_length [expr {max(1, abs([$old_box xMin] - [$box xMin]) + abs([$old_box yMin] - [$box yMin]))}]
        set best ""
        foreach inst [$block getInsts] {
            if {$inst eq $buffer || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || $output eq $old_net || [$output getSigType] ne "CLOCK"} continue
            if {[clock_gate_above [$inst findITerm A]] ne $gate} continue
            set tap_box [$inst getBBox]
            set length [expr {abs([$tap_box xMin] - [$box xMin]) + abs([$tap_box yMin] - [$box yMin])}]
            if {$length > $reach_dbu} continue
            set landing [expr {[mean_pin_arrival [iterm_pin [$inst findITerm Y]]] \
                + $old_wire * $length / $old_length + $through - $mean}]
            if {abs($landing) <= $band && ($best eq "" || abs($landing) < abs([lindex $best 1]))} {
                set best [list $output $landing $inst]
            }
        }
        if {$best eq ""} {
            puts [format "eco patch: %s stays %.1f ps after the mean, no net of its gate within %g um of %s" \
                [get_full_name $pin] [expr {1e12 * $offset}] $reach [$buffer getName]]
            incr left
            continue
        }
        lassign $best output landing tap
        $input disconnect
        $input connect $output
        lappend moved [$buffer getName]
        puts [format "eco patch: %s (under %s, %.1f ps after the mean) moves from %s to %s (%s), to about %.1f" \
            [$buffer getName] [get_full_name $pin] [expr {1e12 * $offset}] [$old_net getName] [$output getName] \
            [$tap getName] [expr {1e12 * $landing}]]
    }
    return [list [llength $moved] $left]
}

# Buffers of MASTER before every endpoint whose worst hold slack is under MARGIN ps, one
# at a time, while the endpoint's setup slack stays at KEEP ps or more and each buffer
# raises the hold slack, up to STAGES an endpoint (as buffer_port_hold_endpoints in
# flow/common/eco_again.tcl, for every endpoint). Returns the buffers added and the
# endpoints still under the margin.
proc buffer_hold_endpoints {margin keep master {stages 4}} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
            -endpoint_path_count 1 -sort_by_slack] {
        lappend endpoints [get_property $path endpoint]
    }
    set added 0
    set left 0
    foreach endpoint $endpoints {
        # Output ports take no buffer here
        if {[get_cells -quiet -of_objects $endpoint] eq ""} continue
        set slack [endpoint_slack $endpoint min]
        set name [get_full_name $endpoint]
        for {set stage 0} {$stage < $stages && $slack < $margin} {incr stage} {
            if {[endpoint_slack $endpoint max] < $keep} break
            set box [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getBBox]
            insert_buffer -buffer_cell $master -load_pins [list $endpoint] -buffer_name patch_hold \
                -net_name patch_hold_net -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
            incr added
            set new_slack [endpoint_slack $endpoint min]
            puts [format "eco patch: a buffer before %s, hold slack %.1f to %.1f ps" $name $slack $new_slack]
            if {$new_slack <= $slack} {
                set slack $new_slack
                break
            }
            set slack $new_slack
        }
        if {$slack < $margin} {
            puts [format "eco patch: %s keeps %.1f ps of hold against %.1f" $name $slack $margin]
            incr left
        }
    }
    return [list $added $left]
}

# Buffer the routed loads whose slew passes LIMIT ps, below the specification's 320 ps, so
# that the new wires may come out longer than the estimate, where a net has at most
# MAX_LOADS such loads: a buffer between them and their driver, halfway from the driver to
# their center (as buffer_slow_routed_loads in flow/common/eco.tcl). In a first patch on
# slice run 14 with every slow load buffered, the new nets of the buffers with 12 to 27
# loads kept 76 router violations among the held wires (shorts with the supply and with
# held nets on M2 and M3) after five passes; their drivers are sped up by swaps instead
# (swap_slow_slew_drivers). Returns the buffers added and the nets left.
proc buffer_slow_loads_below {limit master max_loads} {
    set_max_transition $limit [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set loads {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
            error "eco patch: unparsed slew line: $line"
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            if {![llength [get_ports -quiet $name]]} {
                error "eco patch: no pin or port $name"
            }
            continue
        }
        if {[get_property $pin direction] ne "input"} continue
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        dict set loads [get_full_name $net] [get_full_name $pin] 1
    }
    set added 0
    set left 0
    dict for {net pins} $loads {
        set count [dict size $pins]
        if {$count > $max_loads} {
            puts "eco patch: $net has $count slow loads, left to the swaps"
            incr left
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "eco patch: $net has no single driving pin, left"
            incr left
            continue
        }
        set sx 0.0
        set sy 0.0
        foreach pin [dict keys $pins] {
            lassign [pin_location [get_pins $pin]] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        lassign [pin_location $driver] dx dy
        set x [expr {($dx + $sx / $count) / 2}]
        set y [expr {($dy + $sy / $count) / 2}]
        set name patch_slew_$added
        insert_buffer -buffer_cell $master -load_pins [get_pins [dict keys $pins]] -buffer_name $name \
            -net_name ${name}_net -location [list $x $y]
        puts [format "eco patch: %s buffers %d loads of %s at (%.1f, %.1f)" $name $count $net $x $y]
        incr added
    }
    return [list $added $left]
}

# Location (um) of an instance pin: the center of its own shapes on a block, else its
# instance's center. It replaces the procedure of flow/common/eco.tcl for the patch: that
# one takes a block's center, so that in a first patch on top run 30 the slew buffers for a
# slice's input pins were put 80 um inside the slice and legalized to the strip's edge, and
# a table macro's pins lie on its edge, not at its center.
proc pin_location {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set box [$iterm getBBox]
        return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Speed up the drivers of pins whose slew passes LIMIT ps at any corner (RVT to LVT, LVT to
# SLVT; flavor_master, flow/common/eco_swap.tcl), one step at a time, where the pin's slew
# falls and the hold slack through the driver stays at KEEP ps or more. A swap needs no new
# wire. In top run 30 most of the 22 pins over the 320 ps limit at SS were the outputs of
# LVT gates driving a slice's input pins, up to 25 ps over. Pins on the nets of the ports in
# CONSTANTS and of the buffers and inverters after them are left, since sign-off's modes
# hold test_mode and scan_en by case analysis and time no transition on them (in a first
# try, the flow read 956 ps at a slice's test_mode pin, which sign-off does not report).
# Returns the swaps kept and the pins still over the limit.
proc swap_slow_slew_drivers {limit keep corners {constants {test_mode scan_en}}} {
    set block [ord::get_db_block]
    set constant_nets [constant_nets $constants]
    set_max_transition $limit [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
            error "eco patch: unparsed slew line: $line"
        }
        if {[llength [get_ports -quiet $name]]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            error "eco patch: no pin or port $name"
        }
        dict set pins [get_full_name $pin] 1
    }
    set swaps 0
    set left 0
    set tried {}
    foreach name [dict keys $pins] {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        if {[dict exists $constant_nets [[sta::sta_to_db_net $net] getName]]} continue
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        }
        if {[llength $driver] != 1} {
            puts "eco patch: $name has no single driving pin, left"
            incr left
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set slew [tcl::mathfunc::max {*}[lmap corner $corners {pin_slew $pin $corner}]]
        while {$slew > $limit && ![dict exists $tried [$inst getName],$slew]} {
            dict set tried [$inst getName],$slew 1
            set master [$inst getMaster]
            set order {R L SL}
            set index [lsearch -exact $order [flavor_of $master]]
            if {$index < 0 || $index == [llength $order] - 1} break
            set next [flavor_master $master [lindex $order [expr {$index + 1}]]]
            if {$next eq "NULL"} break
            $inst swapMaster $next
            set new_slew [tcl::mathfunc::max {*}[lmap corner $corners {pin_slew $pin $corner}]]
            if {$new_slew < $slew && [instance_slack $inst min] >= $keep} {
                puts [format "eco patch: %s to %s, slew at %s %.1f to %.1f ps" [$inst getName] [$next getName] $name $slew $new_slew]
                set slew $new_slew
                incr swaps
            } else {
                $inst swapMaster $master
                break
            }
        }
        if {$slew > $limit} {
            puts [format "eco patch: %s keeps %.1f ps of slew against %.1f" $name $slew $limit]
            incr left
        }
    }
    return [list $swaps $left]
}

# Names of the nets of the ports PORTS and of the buffers, inverters and hold buffers that
# they feed, through any number of them
proc constant_nets {ports} {
    set block [ord::get_db_block]
    set nets {}
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "eco patch: no port $port"
        }
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $nets
}
