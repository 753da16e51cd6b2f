# Driver of tests/eco/straps.sh: the slices' M7 straps moved on the routed top
# (flow/nlc/slice_straps.tcl). With BREAK set, the VSS vias from M7 to M8 over u_slice_0
# are removed first, so that its VSS straps reach only the slice's pins and the move must
# fail on the grid's connectivity.
source flow/nlc/slice_straps.tcl
read_db $::env(TOP_DB)
set block [ord::get_db_block]
if {[info exists ::env(BREAK)]} {
    set slice [[$block findInst u_slice_0] getBBox]
    set removed 0
    foreach swire [[$block findNet VSS] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            if {[[[$box getBlockVia] getBottomLayer] getName] ne "M7"} continue
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$slice xMin] < $cx && $cx < [$slice xMax] && [$slice yMin] < $cy && $cy < [$slice yMax]} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    puts "test: removed $removed VSS vias from M7 to M8 over u_slice_0"
}
# The clearance check must find the wire of top run 32's short: request_in_wdata[64] climbs on
# M7 at x = 433.68 um to u_slice_4's pin, under the VSS strap that the first move put there
set near [m7_signal_shapes_near {{433416 52800 433960 367304}} 100]
puts "test: clearance check near the strap of top run 32's short: [llength $near] shapes"
set figures [shift_slice_straps -0.54]
dict for {slice nets} $figures {
    dict for {net counts} $nets {
        puts "test: $slice $net [join $counts { }]"
    }
}
