# Routed-database repair

# Extract a saved routed database and annotate it at each corner
# Extraction drops the router's patches from the database in memory, and a detailed route
# after it met about a million violations (slice run 7), so it runs in a session of its own.
# With several corners loaded, a SPEF read once annotates only the first, so it is read
# once for each.
proc annotate_routed_parasitics {database spef} {
    set ::env(DATABASE) $database
    set ::env(SPEF) $spef
    exec openroad -no_init -exit -threads 1 flow/common/extract.tcl > [file rootname $spef].log 2>@1
    foreach corner {SS FF} {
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
# so that the incremental routers route those nets afresh
proc destroy_changed_wires {before} {
    set block [ord::get_db_block]
    set after [instance_states]
    set nets {}
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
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
