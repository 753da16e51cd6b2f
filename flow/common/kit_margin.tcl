# Setup margin for the kit update
#
# The plan (Vt use) keeps at least 25 ps of setup slack in the slice's update loop and on
# the strip's long nets at sign-off, because the kit update raises their wire capacitance.
# The flow's repair and swap stages therefore time the capturing registers of those paths
# with a setup uncertainty 25 ps above the clock's own, set on their clock pins after the
# SDC is read. The sign-off SDC and the views do not carry it; the flat timing check
# (scripts/checks/flat_timing.tcl) checks the margin on the final databases.
#
# A level names its registers in kit_margin_patterns (instance-name patterns, matched with
# string match against the whole name) in its settings; with kit_margin_repair 0 a script
# reads the constraints as they are.

set kit_margin_ps 25.0
if {![info exists kit_margin_repair]} {
    set kit_margin_repair 1
}

# Clock pins of the registers and macros whose instance names match one of the patterns.
# The SDC's port budgets count from a reference register's clock pin (at_mean_arrival),
# whose uncertainty every port path then takes, so the reference pins are left out.
proc kit_margin_clock_pins {patterns} {
    set references {}
    if {[array exists ::clock_arrival::chosen]} {
        foreach key [array names ::clock_arrival::chosen] {
            lappend references [lindex [split $key ,] 1]
        }
    }
    set pins {}
    foreach cell [all_registers -edge_triggered] {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
                    if {[get_full_name $pin] ni $references} {
                        lappend pins $pin
                    }
                }
                break
            }
        }
    }
    return $pins
}

# The clock's own setup uncertainty, in the SDC's unit (ps), read from the SDC's text
proc sdc_setup_uncertainty {sdc clock} {
    set text [read_file $sdc]
    if {![regexp "set_clock_uncertainty -setup (\[0-9.\]+) \\\[get_clocks $clock\\\]" $text -> value]} {
        error "kit margin: no setup uncertainty of $clock in $sdc"
    }
    return $value
}

# Raise the setup uncertainty of the level's margin registers, and stop if none match
proc apply_kit_margin {sdc} {
    global kit_margin_patterns kit_margin_ps kit_margin_repair
    if {!$kit_margin_repair || ![info exists kit_margin_patterns]} {
        return
    }
    set pins [kit_margin_clock_pins $kit_margin_patterns]
    if {![llength $pins]} {
        error "kit margin: no register matches $kit_margin_patterns"
    }
    set uncertainty [expr {[sdc_setup_uncertainty $sdc sym_clk] + $kit_margin_ps}]
    set_clock_uncertainty -setup $uncertainty $pins
    puts [format "kit margin: %d clock pins at %.1f ps of setup uncertainty" [llength $pins] $uncertainty]
}
