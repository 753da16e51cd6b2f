# Threshold-voltage-only check of a kit update
#
# The kit update may only swap cells between the Vt flavors of one outline and pins: every
# instance keeps its name, place, orientation and nets, and its master differs at most in
# the flavor suffix (_ASAP7_75t_L, _R or _SL); every port keeps its net and every net its
# wires. Sign-off's [frozen] logic comparison cannot judge this across the kit update: it
# reads the start with the updated kit's Liberty, in which the banned cells have no function
# (signoff/pending). Environment: START and FINAL (databases), REPORT (a text file).

foreach name {START FINAL REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "vt_only: $name is not set"
        exit 1
    }
}
foreach name {START FINAL} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        puts "vt_only: $::env($name) is missing or empty"
        exit 1
    }
}

# The master's name without its flavor suffix
proc family {master} {
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem]} {
        return $stem
    }
    return $master
}

# {instance {family master x y orient {pin net ...}}}, {port net}, {net {wire entries,
# shapes, checksum of the wire's opcodes and data}}
proc snapshot {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set insts {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        set master [[$inst getMaster] getName]
        dict set insts [$inst getName] [list [family $master] $master {*}[$inst getLocation] \
            [$inst getOrient] [lsort -stride 2 $pins]]
    }
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    set wires {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wires [$net getName] ""
        } else {
            set entries [$wire length]
            set sum 0
            for {set index 0} {$index < $entries} {incr index} {
                set sum [expr {($sum * 31 + 7 * [$wire getOpcode $index] + [$wire getData $index]) % 2147483629}]
            }
            dict set wires [$net getName] [list $entries [$wire count] $sum]
        }
    }
    odb::dbDatabase_destroy $db
    return [list [$block getName] $insts $ports $wires]
}

lassign [snapshot $::env(START)] start_name start_insts start_ports start_wires
lassign [snapshot $::env(FINAL)] final_name final_insts final_ports final_wires
if {![dict size $start_insts]} {
    puts "vt_only: $::env(START) holds no instance"
    exit 1
}

set findings {}
set swapped 0
dict for {name was} $start_insts {
    if {![dict exists $final_insts $name]} {
        lappend findings "instance $name removed"
        continue
    }
    set now [dict get $final_insts $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
        lappend findings "instance $name: [lindex $was 1] became [lindex $now 1], another cell"
    } elseif {[lindex $was 1] ne [lindex $now 1]} {
        incr swapped
    }
    if {[lrange $was 2 4] ne [lrange $now 2 4]} {
        lappend findings "instance $name moved: [lrange $was 2 4] to [lrange $now 2 4]"
    }
    if {[lindex $was 5] ne [lindex $now 5]} {
        lappend findings "instance $name: pins [lindex $was 5] became [lindex $now 5]"
    }
}
dict for {name now} $final_insts {
    if {![dict exists $start_insts $name]} {
        lappend findings "instance $name added ([lindex $now 1])"
    }
}
foreach {label was now} [list port $start_ports $final_ports net $start_wires $final_wires] {
    foreach name [lsort -unique [concat [dict keys $was] [dict keys $now]]] {
        if {![dict exists $now $name]} {
            lappend findings "$label $name removed"
        } elseif {![dict exists $was $name]} {
            lappend findings "$label $name added"
        } elseif {[dict get $was $name] ne [dict get $now $name]} {
            lappend findings "$label $name: [dict get $was $name] became [dict get $now $name]"
        }
    }
}

set handle [open $::env(REPORT) w]
puts $handle "vt_only: $::env(FINAL) against $::env(START)"
puts $handle "instances [dict size $start_insts], flavor swaps $swapped, nets [dict size $start_wires], ports [dict size $start_ports]"
foreach finding $findings {
    puts $handle $finding
}
close $handle
if {[llength $findings]} {
    puts "vt_only: FAIL: [llength $findings] differences beyond flavor swaps, first: [lindex $findings 0] (see $::env(REPORT))"
    exit 1
}
puts "vt_only: PASS: [dict size $start_insts] instances, $swapped flavor swaps, nothing else changed"
