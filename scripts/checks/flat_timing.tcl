# Flat timing across the hierarchy

proc fail {message} {
    puts "flat_timing: FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

# Read the settings
# CORNER (SS or FF) times setup and hold, in MODE (func unless given). A parasitics folder
# holds CORNER.spef for its level, and none leaves that level's wires out. At SS in func
# the update loop and the strip's registers must keep KIT_MARGIN_PS (25 unless given) of
# setup slack for the kit update.
if {[catch {
    set corner [setting CORNER]
    set top_netlist [setting TOP_NETLIST]
    set slice_netlist [setting SLICE_NETLIST]
    set top_parasitics [setting TOP_PARASITICS]
    set slice_parasitics [setting SLICE_PARASITICS]
    set reports [setting REPORTS]
    set mode func
    if {[info exists ::env(MODE)]} {
        set mode $::env(MODE)
    }
    set ::SIGNOFF_MODE $mode
    if {$corner ni {SS FF}} {
        error "CORNER must be SS or FF, not $corner"
    }
    set kit_margin_ps 25.0
    if {[info exists ::env(KIT_MARGIN_PS)]} {
        set kit_margin_ps $::env(KIT_MARGIN_PS)
    }
} message]} {
    fail $message
}
file mkdir $reports
foreach netlist [list $top_netlist $slice_netlist] {
    if {![file isfile $netlist]} {
        fail "no netlist $netlist"
    }
}

# Read the libraries of the corner
# The cells are LVT and SLVT, and RVT where the swap stage slowed or sped them
# (flow/common/eco_swap.tcl); the SDC drives inputs with an RVT buffer. Each family comes in
# the release that the flow reads (flow/common/platform.tcl), since the kit has two of
# RVT's SIMPLE at FF.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {LVT SLVT RVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        lappend libraries {*}[glob -nocomplain $library_dir/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_${release}.lib*]
    }
}
if {[llength $libraries] != 15} {
    fail "found [llength $libraries] of 15 cell libraries for $corner in $library_dir"
}
lappend libraries $library_dir/fakeregfile_64x64.lib

# Mend the clock gates' falling arc
# Its condition (ENA or SE) disables the default arc, so a gate held open in shift passes no
# rising edge and leaves its registers unclocked. A run-time copy drops the condition.
file mkdir $reports/liberty
set mended 0
set libraries [lmap library $libraries {
    if {![string match *_SEQ_* $library]} {
        set library
    } else {
        set handle [open $library]
        set text [read $handle]
        close $handle
        incr mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        set copy $reports/liberty/[file tail $library]
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        set copy
    }
}]
puts "flat_timing: mended $mended clock gate arcs"
foreach library $libraries {
    puts "flat_timing: reading [file tail $library]"
    if {[catch {read_liberty $library} message]} {
        fail "read_liberty $library: $message"
    }
}

# Link the top with every slice copy
puts "flat_timing: reading $slice_netlist and $top_netlist"
if {[catch {
    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design nlc
} message]} {
    fail "link: $message"
}
set slices [get_cells -quiet u_slice_*]
if {[llength $slices] == 0} {
    fail "no slice instance u_slice_* in the top"
}
set hollow {}
foreach slice $slices {
    if {![[$slice cell] is_leaf] && [llength [get_cells -quiet [get_full_name $slice]/*]] == 0} {
        lappend hollow [get_full_name $slice]
    }
    if {[[$slice cell] is_leaf]} {
        lappend hollow [get_full_name $slice]
    }
}
if {[llength $hollow]} {
    fail "slices without a netlist inside: $hollow"
}
puts "flat_timing: linked nlc with [llength $slices] slices, [llength [get_cells -hierarchical *]] instances"

# Read parasitics per level, each slice copy at its own path
proc read_level_parasitics {folder corner {paths {}}} {
    if {$folder eq "none"} {
        return 0
    }
    set spef $folder/$corner.spef
    if {![file isfile $spef]} {
        fail "no parasitics $spef"
    }
    if {[file isfile $spef.source]} {
        set handle [open $spef.source]
        puts "flat_timing: note: $spef is a [string trim [read $handle]]"
        close $handle
    }
    if {![llength $paths]} {
        puts "flat_timing: reading $spef"
        read_spef $spef
    }
    foreach path $paths {
        puts "flat_timing: reading $spef for $path"
        read_spef -path $path $spef
    }
    return 1
}
set annotated 0
incr annotated [read_level_parasitics $top_parasitics $corner]
incr annotated [read_level_parasitics $slice_parasitics $corner [lmap slice $slices {get_full_name $slice}]]
if {$annotated < 2} {
    puts "flat_timing: note: [expr {2 - $annotated}] of 2 levels without parasitics, so their wires are not timed"
} else {
    # Check that the parasitics cover every driven net of both levels
    set annotation_report $reports/annotation_$corner.rpt
    report_parasitic_annotation -report_unannotated > $annotation_report
    set handle [open $annotation_report]
    set text [read $handle]
    close $handle
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "no annotation counts in $annotation_report"
    }

    # Count the drivers left out, aside from those whose net has no load
    set loaded {}
    set listed 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        incr listed
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            fail "unannotated driver $name is not in the design"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $name
        }
    }
    if {$listed != $missing + $partial} {
        fail "$listed drivers listed in $annotation_report, counted [expr {$missing + $partial}]"
    }
    puts "flat_timing: [llength $loaded] loaded drivers without parasitics, [expr {$listed - [llength $loaded]}] without a load"
    if {[llength $loaded]} {
        fail "parasitics miss [llength $loaded] loaded drivers, first [lrange $loaded 0 2] (see $annotation_report)"
    }
}

# Constraints of the top, in the sign-off mode asked for
# CLOCK_TREES = 1 (on databases after the clock tree) propagates the clocks through the
# trees, as sign-off does; otherwise the clocks are ideal.
set trees [expr {[info exists ::env(CLOCK_TREES)] && $::env(CLOCK_TREES) eq "1"}]
if {$trees} {
    set ::clock_tree_built 1
}
# Port budgets from the top's own registers
# The SDC counts the port budgets from the mean clock arrival at the registers
# (at_mean_arrival of the sign-off helper), which leaves blocks out: sign-off of the top,
# which reads each slice as a block with its timing view, takes a strip register as the
# reference (top run 40: g_strip[5].u_strip/soft_t2_previous[65]). Flat, every slice
# register would count as well, and the reference would land inside a slice, later than
# the top's registers (top run 40 at FF: u_slice_6/soft_symbol[438], 391.3 ps, against
# 321.5 ps at the strip registers that drive the outputs), which tightens hold on outputs
# and loosens it on inputs by that much. Once the helper is sourced, its list of registers
# leaves out those inside a slice; the check fails if that did not happen.
set ::flat_timing_helper /opt/signoff/sdc.tcl
set ::flat_timing_budgets 0
rename ::source ::flat_timing_source
proc ::source {args} {
    set result [uplevel 1 [list ::flat_timing_source {*}$args]]
    if {[file normalize [lindex $args end]] eq $::flat_timing_helper} {
        if {[info commands ::clock_arrival::latencies] eq ""} {
            error "$::flat_timing_helper defines no ::clock_arrival::latencies"
        }
        rename ::clock_arrival::latencies ::clock_arrival::all_latencies
        proc ::clock_arrival::latencies {{skip {}}} {
            set found {}
            dict for {clock pins} [all_latencies $skip] {
                dict for {pin corners} $pins {
                    if {![string match u_slice_* [get_full_name $pin]]} {
                        dict set found $clock $pin $corners
                    }
                }
            }
            return $found
        }
        incr ::flat_timing_budgets
    }
    return $result
}
puts "flat_timing: reading constraints/nlc.sdc in mode $mode, clocks [expr {$trees ? "propagated" : "ideal"}]"
if {[catch {read_sdc constraints/nlc.sdc} message]} {
    fail "read_sdc: $message"
}
if {!$::flat_timing_budgets} {
    fail "constraints/nlc.sdc did not source $::flat_timing_helper, so the port budgets' registers were not set"
}
if {$trees} {
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock pin
        if {[string match u_slice_* $pin]} {
            fail "the port budgets of $clock count from $pin, inside a slice"
        }
        puts "flat_timing: port budgets of $clock count from $pin"
    }
    if {![array size ::clock_arrival::chosen]} {
        fail "no reference register was chosen for the port budgets"
    }
}

# Time through the symbol reset flag's set pins
# Sign-off stops at asynchronous set pins, so the path from sym_rst_n through the flag to
# the configuration port, which the constraints bound to 1 ns, is timed here whole.
set sta_preset_clear_arcs_enabled 1

# Check that every register is clocked and every endpoint constrained
# An unconstrained endpoint in the top's own logic is the top's sign-off's to judge, so
# only those inside a slice, which only the flat netlist shows, fail here.
set setup_report $reports/check_setup_${mode}_$corner.rpt
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
        > $reports/paths_${check}_${mode}_$corner.rpt
}
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set findings {}
set top_only 0
set unreadable {}
set kind ""
set handle [open $setup_report]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
        continue
    }
    if {$kind eq "" || ![regexp {^\s+(\S.*)$} $line -> name]} {
        lappend unreadable $line
    } elseif {[string match "unconstrained endpoint*" $kind] && ![string match u_slice_* $name]} {
        incr top_only
    } else {
        lappend findings "$kind: $name"
    }
}
close $handle
if {[llength $unreadable]} {
    fail "check_setup: unparsed lines in $setup_report: [lrange $unreadable 0 2]"
}

# Judge setup and hold at the corner
set failures {}
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set worst_ps [format %.1f [expr {$worst * 1e12}]]
    set total_ps [format %.1f [expr {$total * 1e12}]]
    puts "flat_timing: $check at $corner in $mode: worst slack $worst_ps ps, total negative $total_ps ps (paths in $reports/paths_${check}_${mode}_$corner.rpt)"
    if {$worst < 0} {
        lappend failures "$check slack $worst_ps ps"
    }
    if {$worst > 1e-6} {
        lappend failures "no $check path was timed"
    }
}
puts "flat_timing: check_setup: [llength $findings] findings in slices or clocks, $top_only unconstrained endpoints in the top's own logic (in $setup_report)"
if {[llength $findings]} {
    lappend failures "[llength $findings] check_setup findings, first [lrange $findings 0 2]"
}

# Judge the symbol reset flag's path in the functional mode
if {$mode eq "func"} {
    set flag_outputs {}
    foreach cell [all_registers -edge_triggered] {
        if {[string match *sym_flag_stages* [get_full_name $cell]]} {
            lappend flag_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
    }
    set flag_paths {}
    if {[llength $flag_outputs]} {
        set flag_paths [find_timing_paths -from [get_ports sym_rst_n] -through $flag_outputs -path_delay max \
            -group_path_count 10 -endpoint_path_count 1]
    }
    if {![llength $flag_paths]} {
        lappend failures "no path from sym_rst_n through the symbol reset flag ([llength $flag_outputs] flag outputs)"
    } else {
        set flag_slack ""
        foreach path $flag_paths {
            set slack [get_property $path slack]
            if {$flag_slack eq "" || $slack < $flag_slack} {
                set flag_slack $slack
                set flag_end [get_full_name [get_property $path endpoint]]
                set flag_arrival [get_property [lindex [get_property $path points] end] arrival]
            }
        }
        puts [format "flat_timing: symbol reset flag: %d paths, the latest %.1f ps to %s, slack %.1f ps" \
            [llength $flag_paths] $flag_arrival $flag_end $flag_slack]
        if {$flag_slack < 0} {
            lappend failures [format "symbol reset flag path %.1f ps to %s over its bound" $flag_arrival $flag_end]
        }
    }
}

# Judge the kit update's margin on the update loop (registers and table macros) and on
# the strip's registers
proc margin_registers {patterns} {
    set cells {}
    foreach cell [all_registers -edge_triggered] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend cells $cell
                break
            }
        }
    }
    return $cells
}
proc worst_setup_into {cells} {
    set worst ""
    foreach path [find_timing_paths -to $cells -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
if {$mode eq "func" && $corner eq "SS"} {
    set overall_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
    foreach {group patterns} {
        "update loop" {u_slice_*u_update* u_slice_*u_ram*}
        "strip" {g_strip*u_strip*}
    } {
        set cells [margin_registers $patterns]
        if {![llength $cells]} {
            lappend failures "no register of the $group matches $patterns"
            continue
        }
        set worst [worst_setup_into $cells]
        if {$worst eq "" || $worst < $overall_ps - 0.05} {
            lappend failures "no setup path into the $group was read ($worst against $overall_ps ps overall)"
            continue
        }
        puts [format "flat_timing: kit margin: setup into the %s (%d registers) %.1f ps, at least %.1f ps needed" \
            $group [llength $cells] $worst $kit_margin_ps]
        if {$worst < $kit_margin_ps} {
            lappend failures [format "kit margin of the %s %.1f ps, under %.1f ps" $group $worst $kit_margin_ps]
        }
    }
}
if {[llength $failures]} {
    fail [join $failures ", "]
}
puts "flat_timing: PASS: setup and hold at $corner in $mode"
exit 0
