# Banned instance report

# Check the inputs
foreach name {DATABASE BANNED REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "banned_instances: $name is not set"
        exit 1
    }
}
foreach name {DATABASE BANNED} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        puts "banned_instances: $::env($name) is missing or empty"
        exit 1
    }
}

# Read the banned masters
set banned [dict create]
set channel [open $::env(BANNED)]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        dict set banned $line 0
    }
}
close $channel
if {[dict size $banned] == 0} {
    puts "banned_instances: $::env(BANNED) names no master"
    exit 1
}

# Read the database
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    puts "banned_instances: $::env(DATABASE) holds no block"
    exit 1
}

# Find the banned instances
set insts [$block getInsts]
set found {}
foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
        lappend found [list [$inst getName] $master]
        dict incr banned $master
    }
}

# Write the report
set channel [open $::env(REPORT) w]
puts $channel "# instance master"
foreach pair [lsort -index 0 $found] {
    puts $channel [join $pair " "]
}
puts $channel "banned instances: [llength $found] of [llength $insts] in [$block getName]"
close $channel

dict for {master count} $banned {
    if {$count > 0} {
        puts "banned_instances: $master $count"
    }
}
puts "banned_instances: [llength $found] of [llength $insts] instances in [$block getName] are banned"
if {[llength $found] > 0} {
    exit 1
}
