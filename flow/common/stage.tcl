# Stage open, save and report

source flow/common/platform.tcl
source flow/common/kit_margin.tcl

# Read the previous stage's database, or the netlist, with libraries and constraints
proc open_stage {stage previous} {
    global build_dir design sdc_file stage_start stage_name
    set stage_start [clock milliseconds]
    set stage_name $stage
    file mkdir $build_dir/$stage
    puts "== $design $stage"

    read_platform_libs
    if {$previous eq "synth"} {
        read_platform_lefs
        read_verilog $build_dir/synth/$design.v
        link_design $design
    } else {
        read_db $build_dir/$previous/$previous.odb
    }
    set_platform_rules
    read_constraints $sdc_file
    check_constraints
}

# Read the SDC and stop on any warning, such as a name that matches nothing
proc read_constraints {sdc} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed} {
        error $message
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
    if {[llength $warnings]} {
        error "$sdc gives [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
    apply_kit_margin $sdc
}

# Stop on an endpoint that no constraint reaches, or a clock that reaches nothing.
# A scan flop's SI has no net until its chain is stitched, and is not counted until then.
proc check_constraints {} {
    global build_dir stage_name
    set report $build_dir/$stage_name/check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
    set unstitched 0
    foreach inst [[ord::get_db_block] getInsts] {
        set scan_input [$inst findITerm SI]
        if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
            set unstitched 1
            break
        }
    }
    set findings {}
    foreach line [split [read_file $report] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning: There are *" $line]} continue
        if {$unstitched && [string match */SI $line]} continue
        lappend findings $line
    }
    if {[llength $findings]} {
        puts [join [lrange $findings 0 20] "\n"]
        error "constraints incomplete: [llength $findings] findings in $report"
    }
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Write the database and the stage's report, with any figures of the stage's own.
# Once the grid exists, every new cell is tied to the supplies first.
proc save_stage {{figures {}}} {
    global build_dir stage_name
    if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
        global_connect
        check_supplies
    }
    write_db $build_dir/$stage_name/$stage_name.odb
    report_stage $figures
}

# Utilization as the plan counts it: standard cells with taps, plus macros, over the core
proc stage_figures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set unit [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
    set cells 0
    set taps 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set cell_area [expr {$cell_area + $area}]
        } else {
            incr cells
            incr slvt [string match *_SL [$master getName]]
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [dict create cells $cells taps $taps cell_area_um2 [format %.1f $cell_area] \
        macro_area_um2 [format %.1f $macro_area] core_area_um2 [format %.1f $core_area] \
        utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
        slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]]
}

# Path groups for the report, kept out of the SDC
proc define_report_groups {} {
    set macros [get_cells -quiet -filter "ref_name == fakeregfile_64x64" *]
    if {![llength $macros]} {
        set macros [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_64x64" *]
    }
    if {[llength $macros]} {
        group_path -name macro_read -from $macros
        group_path -name macro_write -to $macros
    }
    group_path -name input -from [all_inputs]
    group_path -name output -to [all_outputs]
}

# Timing, area and runtime of the stage just saved
proc report_stage {{own {}}} {
    global build_dir stage_name stage_start
    set dir $build_dir/$stage_name
    define_report_groups

    set figures [dict merge [stage_figures] $own]
    dict set figures setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    dict set figures setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    dict set figures hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    dict set figures runtime_s [expr {([clock milliseconds] - $stage_start) / 1000}]

    set lines [list "stage $stage_name"]
    dict for {key value} $figures {
        lappend lines [format "%-16s %s" $key $value]
    }
    write_file $dir/figures.txt "[join $lines \n]\n"
    puts [join $lines "\n"]

    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $dir/setup_paths.rpt
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $dir/hold_paths.rpt
    report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $dir/setup_endpoints.rpt
    report_design_area > $dir/area.rpt
}

# Stop on any supply pin left without a net or on a net of the other kind
proc check_supplies {} {
    set open {}
    set pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected: [lrange $open 0 9]"
    }
    puts "all $pins supply pins are on a supply net of their kind"
}

# Stop on a macro that is unplaced, off the manufacturing grid, outside the core, or
# over another macro or its halo
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set macros [block_macros]
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "[$inst getName] is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] leaves the core"
        }
        set halo [$inst getHalo]
        lassign [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}] left bottom right top
        foreach other $macros {
            if {$other eq $inst} continue
            set next [$other getBBox]
            if {[$box xMax] + $right > [$next xMin] && [$box xMin] - $left < [$next xMax] \
                && [$box yMax] + $top > [$next yMin] && [$box yMin] - $bottom < [$next yMax]} {
                lappend faults "[$inst getName] or its halo overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros: [lrange $faults 0 9]"
    }
    puts "[llength $macros] macros placed legally"
}

proc block_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}
