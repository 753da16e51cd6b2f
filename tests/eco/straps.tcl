# Driver of tests/eco/straps.sh: the slices' M7 straps moved on the routed top
# (flow/nlc/slice_straps.tcl). With BREAK set, the V6 and V7 vias of one VSS strap over
# u_slice_0 are removed first, so that the strap hangs free and the move must fail.
source flow/nlc/slice_straps.tcl
read_db $::env(TOP_DB)
set block [ord::get_db_block]
if {[info exists ::env(BREAK)]} {
    set slice [[$block findInst u_slice_0] getBBox]
    set strap ""
    foreach swire [[$block findNet VSS] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box xMin] > [$slice xMin] + 5000
                    && [$box xMax] < [$slice xMax] && [$box yMin] >= [$slice yMin] - 500} {
                set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                break
            }
        }
        if {$strap ne ""} break
    }
    lassign $strap x1 y1 x2 y2
    set removed 0
    foreach swire [[$block findNet VSS] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x1 <= $cx && $cx <= $x2 && $y1 <= $cy && $cy <= $y2} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    puts "test: removed $removed vias of the VSS strap at $x1 $y1 $x2 $y2"
}
set figures [shift_slice_straps -0.54]
dict for {slice nets} $figures {
    dict for {net counts} $nets {
        puts "test: $slice $net [join $counts { }]"
    }
}
