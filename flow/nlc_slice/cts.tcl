# Slice clock tree

source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
source flow/common/scan.tcl
open_stage cts dpl

set block [ord::get_db_block]
set clock_net [[$block findBTerm sym_clk] getNet]

# Take the macros' clock pins off the register tree
set macro_pins {}
foreach inst [block_macros] {
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $clock_net} {
            error "[$inst getName]/$pin is not on sym_clk"
        }
        $iterm disconnect
        lappend macro_pins $iterm
    }
}

# Build the register tree in LVT on M5 wire
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -repair_clock_nets

# Bring the registers on port paths near the registers' mean clock arrival
# Sign-off holds the registers on port paths to within 5 % of the period (50 ps) of the mean
# arrival at every corner. The tree builder left 402 of the 521 such registers 50 to 75 ps
# early and 32 of them 75 to 100 ps late at SS (run 4), so each early leaf group gets a
# delay buffer of its own and each late register moves to an earlier leaf net nearby, in
# rounds, until every one is within port_register_band of the mean at SS, or none can move
# and every one is within port_register_limit.
set port_register_band 25e-12
set port_register_limit 40e-12
set port_register_reach 20.0
set port_register_buffer BUFx4_ASAP7_75t_L
proc port_register_clock_pins {} {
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
    set block [ord::get_db_block]
    set iterms {}
    foreach inst [dict keys $cells] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [$inst isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend iterms $iterm
            }
        }
    }
    return $iterms
}
# The clock pin of the clock gate above a register, found through the tree's buffers, or ""
# on an ungated branch. Only checking the register's own net missed the gates that the tree
# builder had buffered below: 64 gated registers (u_regs.rsp_data) were moved to ungated
# nets, which equiv found on the tree's database (slice run 8).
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
proc iterm_arrival {iterm} {
    return [mean_pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}
proc balance_port_registers {} {
    global port_register_band port_register_limit port_register_reach port_register_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $port_register_buffer]
    set iterms [port_register_clock_pins]
    puts "[llength $iterms] registers on port paths"
    set added 0
    set moved 0
    for {set round 1} {$round <= 16} {incr round} {
        estimate_parasitics -placement
        set mean [mean_pin_arrival [register_clock_pins]]
        set early {}
        set late {}
        set worst 0.0
        foreach iterm $iterms {
            set offset [expr {[iterm_arrival $iterm] - $mean}]
            if {abs($offset) > abs($worst)} { set worst $offset }
            if {$offset < -$port_register_band} {
                dict lappend early [[$iterm getNet] getName] $iterm
            } elseif {$offset > $port_register_band} {
                lappend late $iterm
            }
        }
        puts [format "round %d: mean %.1f ps, worst offset %.1f ps, %d leaf nets early, %d registers late" \
            $round [expr {1e12 * $mean}] [expr {1e12 * $worst}] [dict size $early] [llength $late]]
        if {![dict size $early] && ![llength $late]} {
            return [list $added $moved [expr {1e12 * $worst}]]
        }
        # A late register moves to the leaf net of the tree buffer within reach whose output
        # is nearest the mean and leads the register's clock by more than the band. Behind a
        # clock gate, the gate's clock pin moves instead, so that gating is kept. Hung one
        # level up its branch instead, a register saw that net's far-end slew (193 ps at TT
        # on 17 pins, slice run 7), and a buffer of its own there gained nothing.
        set changed [dict size $early]
        if {[llength $late]} {
            set taps {}
            foreach tap [ungated_clock_buffers] {
                if {![string match port_clock_delay_* [[lindex $tap 0] getName]]} {
                    lappend taps $tap
                }
            }
        }
        set lifted {}
        foreach iterm $late {
            set sink $iterm
            set gate [clock_gate_above $sink]
            if {$gate ne ""} {
                set sink $gate
            }
            if {[dict exists $lifted $sink]} continue
            dict set lifted $sink 1
            set arrival [iterm_arrival $sink]
            set sink_box [[$sink getInst] getBBox]
            set best ""
            foreach tap $taps {
                lassign $tap buffer tap_arrival
                set output [[$buffer findITerm Y] getNet]
                if {$output eq [$sink getNet] || $tap_arrival + $port_register_band > $arrival} continue
                set box [$buffer getBBox]
                set distance [ord::dbu_to_microns [expr {abs([$box xMin] - [$sink_box xMin]) + abs([$box yMin] - [$sink_box yMin])}]]
                if {$distance > $port_register_reach} continue
                if {$best eq "" || abs($tap_arrival - $mean) < abs([lindex $best 1] - $mean)} {
                    set best [list $output $tap_arrival]
                }
            }
            if {$best eq ""} continue
            $sink disconnect
            $sink connect [lindex $best 0]
            incr moved
            incr changed
        }
        dict for {name group} $early {
            set net [$block findNet $name]
            set x 0
            set y 0
            foreach iterm $group {
                set box [[$iterm getInst] getBBox]
                incr x [$box xMin]
                incr y [$box yMin]
            }
            set buffer [odb::dbInst_create $block $master port_clock_delay_$added]
            set output [odb::dbNet_create $block port_clock_delay_$added]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr added
        }

        # Stop when nothing more can be moved, within sign-off's limit
        if {!$changed} {
            if {abs($worst) > $port_register_limit} {
                error [format "cts: a register on a port path is %.1f ps off the mean, and none can move" [expr {1e12 * $worst}]]
            }
            return [list $added $moved [expr {1e12 * $worst}]]
        }
    }
    error [format "cts: registers on port paths still outside %.0f ps of the mean after 16 rounds" [expr {1e12 * $port_register_band}]]
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
lassign [balance_port_registers] port_delay_buffers port_moves port_worst
puts [format "registers on port paths: %d delay buffers, %d moves, worst offset %.1f ps" $port_delay_buffers $port_moves $port_worst]

# Clock each macro through a driver of its own from a nearby buffer of the register tree
# The macro has one timing view, so its 50 ps of input hold must also be met at FF, where
# buffers are about 0.55 times as fast. Each macro's clock therefore leads the registers
# that feed it by about 90 ps at SS, which the macro's setup can afford. The driver keeps
# the macro's 50 fF of clock pins off the tree: hung on the tree directly, a macro far
# from its buffer was clocked 163 ps after that buffer's output (run 7), and a branch of
# its own from the clock pin reached the macros only at 350 ps, later than the tree.
set macro_lead 90e-12
set driver_delay 35e-12
set tap_reach 60.0
set db [ord::get_db]
proc macro_arrival {inst} {
    return [mean_pin_arrival [get_pins [$inst getName]/rclk]]
}

# Rank the tree's buffers within reach of a macro's clock pin: those early enough for its
# target from the latest, then the rest from the earliest
proc ranked_taps {inst target} {
    global taps tap_reach driver_delay
    set pin_box [[$inst findITerm rclk] getBBox]
    set early {}
    set late {}
    for {set reach $tap_reach} {$reach < 1000 && ![llength $early] && ![llength $late]} {set reach [expr {2 * $reach}]} {
        foreach tap $taps {
            lassign $tap buffer arrival
            set box [$buffer getBBox]
            set distance [ord::dbu_to_microns [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]]
            if {$distance > $reach} continue
            if {$arrival + $driver_delay <= $target} {
                lappend early $tap
            } else {
                lappend late $tap
            }
        }
    }
    return [concat [lsort -real -decreasing -index 1 $early] [lsort -real -increasing -index 1 $late]]
}

# Place a driver at each macro and hang it on the best tap
estimate_parasitics -placement
set taps [ungated_clock_buffers]
set targets {}
set choices {}
foreach inst [block_macros] {
    set name [$inst getName]
    dict set targets $name [expr {[feeding_register_arrival $inst] - $macro_lead}]
    set box [[$inst findITerm rclk] getBBox]
    set driver [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] macro_clock_driver_[dict size $targets]]
    set net [odb::dbNet_create $block macro_clock_driver_[dict size $targets]]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] connect $net
    }
    $driver setLocation [expr {[$box xMin] - 2 * [$block getDbUnitsPerMicron]}] [$box yMin]
    $driver setPlacementStatus PLACED
    set ranked [ranked_taps $inst [dict get $targets $name]]
    if {![llength $ranked]} {
        error "no clock buffer near $name"
    }
    dict set choices $name [list $driver $ranked 0]
    [$driver findITerm A] connect [[[lindex $ranked 0 0] findITerm Y] getNet]
}

# Move a driver that lands late to the next earlier tap, in rounds
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {name choice} $choices {
        lassign $choice driver ranked index
        set inst [$block findInst $name]
        if {[macro_arrival $inst] <= [dict get $targets $name] + 10e-12} continue
        set arrival [lindex $ranked $index 1]
        for {set next [expr {$index + 1}]} {$next < [llength $ranked] && [lindex $ranked $next 1] >= $arrival} {incr next} {}
        if {$next >= [llength $ranked]} continue
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect [[[lindex $ranked $next 0] findITerm Y] getNet]
        dict set choices $name [list $driver $ranked $next]
        incr moved
    }
    if {!$moved} break
}
foreach inst [block_macros] {
    set name [$inst getName]
    set arrival [macro_arrival $inst]
    puts [format "%s clocked at %.1f ps from %s, %.1f ps ahead of its feeding registers" $name [expr {1e12 * $arrival}] \
        [[lindex [dict get $choices $name] 1 [lindex [dict get $choices $name] 2] 0] getName] \
        [expr {1e12 * ([dict get $targets $name] + $macro_lead - $arrival)}]]
}

global_connect
detailed_placement
check_placement

# Reorder the scan chains by clock leaf (flow/common/scan.tcl)
estimate_parasitics -placement
set_propagated_clock [all_clocks]
lassign [scan_order_by_leaf $scan_clock $scan_chains $build_dir/cts/scan_chains.txt] scan_hops_across scan_hops_late scan_wire_um

# Time the tree as built
estimate_parasitics -placement
set_propagated_clock [all_clocks]
save_stage [dict merge [tree_figures] [dict create port_delay_buffers $port_delay_buffers \
    port_register_offset_ps [format %.1f $port_worst] scan_hops_across $scan_hops_across \
    scan_hops_late $scan_hops_late scan_wire_um $scan_wire_um]]
