# Top clock tree

source flow/nlc/settings.tcl
source flow/common/tree.tcl
source flow/common/scan.tcl

open_stage cts dpl
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm sym_clk] getNet]
set clock_pin [[lindex [[$block findBTerm sym_clk] getBPins] 0] getBBox]
set unit [$block getDbUnitsPerMicron]

# Take the slices' clock pins off the register tree
set slice_pins {}
for {set slice 0} {$slice < 8} {incr slice} {
    set iterm [[$block findInst u_slice_$slice] findITerm sym_clk]
    $iterm disconnect
    lappend slice_pins $iterm
}

# Build the register trees
# The builder would balance the slices' view insertion against gated branches with long
# chains of buffers, so the slices are left out and their lead is set below instead.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay
set tree_roots [lmap iterm [$clock_net getITerms] {$iterm getInst}]

# Feed the slices from a branch of their own: a binary tree of three levels in the strip,
# each buffer at the mean position of the slice clock pins that it feeds, so that every
# slice pin is the same wire length from the clock pin. A tree left to the builder, or one
# net buffered by repair, clocked the slices nearest the clock pin 300 ps before the
# farthest ones (79 ps at u_slice_4 against 386 ps at u_slice_0, top run 15).
set slice_branch_master BUFx12_ASAP7_75t_L
set slice_branch_segment 100
set slice_branch_y [expr {[[$block getCoreArea] yMin] + 12 * $unit}]
proc slice_branch {level net first count parent_x} {
    global block db unit slice_pins slice_branch_master slice_branch_y slice_branch_segment
    set sinks [lrange $slice_pins $first [expr {$first + $count - 1}]]
    if {$count == 1} {
        # Each slice pin has a driver of its own just below it. With the 51.84 um strip, a
        # last-level buffer that fed two pins from the branch's height gave each pin 96 ps
        # of wire and 290 ps of slew at FF (top run 19), and the slice's hold arcs, read
        # at that slew, asked 191 ps of hold at its inputs.
        set pin [lindex $sinks 0]
        set box [$pin getBBox]
        set leaf [odb::dbInst_create $block [$db findMaster $slice_branch_master] slice_clock_pin_$first]
        set leaf_net [odb::dbNet_create $block slice_clock_pin_${first}_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $net
        [$leaf findITerm Y] connect $leaf_net
        $pin connect $leaf_net
        $leaf setLocation [$box xMin] [expr {[$box yMin] - 4 * $unit}]
        $leaf setPlacementStatus PLACED
        return
    }
    set x 0
    foreach iterm $sinks {
        set x [expr {$x + [[$iterm getBBox] xMin]}]
    }
    set x [expr {$x / $count}]
    # Repeat a long segment at its middle, as every branch of a level has the same length
    if {abs($x - $parent_x) > $slice_branch_segment * $unit} {
        set repeater [odb::dbInst_create $block [$db findMaster $slice_branch_master] slice_clock_${level}_${first}_repeater]
        set repeated [odb::dbNet_create $block slice_clock_${level}_${first}_repeated]
        $repeated setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeated
        $repeater setLocation [expr {round(($x + $parent_x) / 2)}] $slice_branch_y
        $repeater setPlacementStatus PLACED
        set net $repeated
    }
    set buffer [odb::dbInst_create $block [$db findMaster $slice_branch_master] slice_clock_${level}_$first]
    set output [odb::dbNet_create $block slice_clock_${level}_${first}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] $slice_branch_y
    $buffer setPlacementStatus PLACED
    set half [expr {$count / 2}]
    slice_branch [expr {$level + 1}] $output $first $half $x
    slice_branch [expr {$level + 1}] $output [expr {$first + $half}] $half $x
}
set slice_clock [odb::dbNet_create $block slice_clock]
$slice_clock setSigType CLOCK
set slice_root [odb::dbInst_create $block [$db findMaster $slice_branch_master] slice_clock_root]
[$slice_root findITerm A] connect $clock_net
[$slice_root findITerm Y] connect $slice_clock
$slice_root setLocation [$clock_pin xMin] [expr {[[$block getCoreArea] yMin] + $unit}]
$slice_root setPlacementStatus PLACED
slice_branch 1 $slice_clock 0 8 [$clock_pin xMin]
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Registers of the symbol clock, the configuration side left out
proc symbol_register_pins {} {
    set pins {}
    foreach pin [register_clock_pins] {
        set name [get_full_name $pin]
        if {[string match *cfg* $name] || [string match u_bridge* $name]} continue
        lappend pins $pin
    }
    return $pins
}

# Clock arrival at each slice pin, and their spread
set arrivals {}
foreach iterm $slice_pins {
    set name [[$iterm getInst] getName]
    lappend arrivals [expr {1e12 * [mean_pin_arrival [get_pins $name/sym_clk]]}]
    puts [format "%s clock pin at %.1f ps" $name [lindex $arrivals end]]
}
set slice_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "slice clock pins spread over %.1f ps" $slice_spread]

proc register_lead {} {
    set slices [mean_pin_arrival [get_pins u_slice_*/sym_clk]]
    return [expr {1e12 * ([mean_pin_arrival [symbol_register_pins]] - $slices)}]
}

# Delay the register tree behind the slices' branch
# The top's registers are held back by delay buffers at the tree's root until they trail
# the slice pins by the slices' own insertion delay, the mean clock arrival at the slices'
# registers in their final views at SS, on the extracted wires. The slices' registers on
# port paths lie within 25 ps of that mean, so the paths across the slices' edges see a
# skew of that order. Hold on those paths is then left to repair.
set channel [open $slice_views/insertion_SS.txt]
set slice_clock_lead [string trim [read $channel]]
close $channel
puts "slice insertion delay $slice_clock_lead ps at SS"
set tree_delay_master BUFx2_ASAP7_75t_L
set delay_cells 0
set lead [register_lead]
puts [format "register lead %.1f ps with no delay" $lead]
while {$lead < $slice_clock_lead} {
    if {$delay_cells >= 60} {
        error [format "cts: 60 delay buffers give a lead of %.1f ps, short of %.1f" $lead $slice_clock_lead]
    }
    set cell [odb::dbInst_create $block [$db findMaster $tree_delay_master] tree_delay_$delay_cells]
    set net [odb::dbNet_create $block tree_delay_net_$delay_cells]
    $net setSigType CLOCK
    foreach root $tree_roots {
        set input [$root findITerm A]
        $input disconnect
        $input connect $net
    }
    [$cell findITerm A] connect $clock_net
    [$cell findITerm Y] connect $net
    $cell setLocation [expr {[$clock_pin xMin] + 2 * $unit}] [expr {[[$block getCoreArea] yMin] + $unit}]
    $cell setPlacementStatus PLACED
    set tree_roots [list $cell]
    incr delay_cells
    estimate_parasitics -placement
    set lead [register_lead]
}
puts [format "register lead %.1f ps behind the slices with %d delay buffers" $lead $delay_cells]

detailed_placement
check_placement

# Reorder the top's own scan chains by clock leaf, each clock's apart (flow/common/scan.tcl)
estimate_parasitics -placement
set scan_figures {}
dict for {clock chains} [top_scan_groups] {
    lassign [scan_order_by_leaf $clock $chains $build_dir/cts/scan_chains_$clock.txt] across late wire
    lappend scan_figures scan_hops_late_$clock $late scan_wire_um_$clock $wire
}

# Time the tree as built, with the port budgets counted from it
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
source flow/nlc/tree_constraints.tcl
set lead [register_lead]
save_stage [dict merge [clock_figures] [dict create register_lead_ps [format %.1f $lead] delay_buffers $delay_cells \
    slice_spread_ps [format %.1f $slice_spread] {*}$scan_figures]]

# Report latency and skew with the slices' insertion delay counted
report_clock_latency -include_internal_latency -digits 1 > $build_dir/cts/latency.rpt
report_clock_skew -include_internal_latency -digits 1 > $build_dir/cts/skew.rpt
