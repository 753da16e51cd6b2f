# Supply sources under the bumps

# Writes the bumps' feed points for sign-off's static IR run: points along every M9 strap
# of the bump's own net that its 16 um pad covers. Run it on a top database with its grid:
#   DATABASE=build/nlc/pdn/pdn.odb SOURCES=signoff/nlc.sources.toml openroad -exit scripts/bump_sources.tcl
source flow/nlc/bumps.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set layer M9
set points_per_strap 5
set inset 0.5

set lines {}
set counts {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "bump_sources: no net $net_name"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
    if {![llength $straps]} {
        error "bump_sources: $net_name has no $layer straps"
    }
    set points {}
    set bumps 0
    foreach bump [supply_bumps [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] {
        lassign $bump bump_net x y
        if {$bump_net ne $net_name} continue
        incr bumps
        set half [expr {$bump_pad / 2}]
        set covered 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            set left [expr {max($x0, $x - $half)}]
            set right [expr {min($x1, $x + $half)}]
            set bottom [expr {max($y0, $y - $half)}]
            set top [expr {min($y1, $y + $half)}]
            if {$left >= $right || $bottom >= $top} continue
            incr covered
            for {set index 0} {$index < $points_per_strap} {incr index} {
                set fraction [expr {double($index) / ($points_per_strap - 1)}]
                if {$right - $left > $top - $bottom} {
                    set px [expr {$left + $inset + $fraction * ($right - $left - 2 * $inset)}]
                    set py [expr {($bottom + $top) / 2}]
                } else {
                    set px [expr {($left + $right) / 2}]
                    set py [expr {$bottom + $inset + $fraction * ($top - $bottom - 2 * $inset)}]
                }
                lappend points [format {["%s", %.3f, %.3f]} $layer $px $py]
            }
        }
        if {!$covered} {
            error "bump_sources: the $net_name bump at $x, $y covers no $layer strap of its net"
        }
    }
    lappend lines "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "$net_name: $bumps bumps, [llength $points] points"
}

set channel [open $::env(SOURCES) w]
puts $channel "# Supply bumps as feed points, written by scripts/bump_sources.tcl from the top's grid"
puts $channel "\[power\]"
puts $channel [join $lines "\n"]
close $channel
