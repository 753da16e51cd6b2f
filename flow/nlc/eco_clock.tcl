# Top clock repair on the routed database

source flow/nlc/settings.tcl
source flow/common/tree.tcl
source flow/common/eco.tcl
source flow/common/eco_full.tcl

# The typical corner is loaded for the clock pins' slew limit, which the specification
# sets at TT
set eco_corners {SS FF TT}
open_eco_stage eco_clock drt $eco_corners
source flow/nlc/tree_constraints.tcl

# The top was placed and routed on the slice's early abstract, and is finished on the final
# one: report whether the early obstructions cover the final ones on every layer
# (abstract_covered 1), so that no wire routed on the early one meets the final one
proc lef_obstructions {file} {
    if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} [read_file $file] -> text]} {
        error "eco: no OBS section in $file"
    }
    set boxes {}
    set layer ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
        if {$layer ne "" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x1 y1 x2 y2]} {
            dict lappend boxes $layer [list $x1 $y1 $x2 $y2]
            continue
        }
        error "eco: unparsed line in the OBS section of $file: $line"
    }
    return $boxes
}
set early_obstructions [lef_obstructions build/nlc/slice_early/nlc_slice.lef]
set final_obstructions [lef_obstructions $slice_views/nlc_slice.lef]
set uncovered {}
dict for {layer boxes} $final_obstructions {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set inside 0
        if {[dict exists $early_obstructions $layer]} {
            foreach cover [dict get $early_obstructions $layer] {
                lassign $cover a1 b1 a2 b2
                if {$a1 <= $x1 && $b1 <= $y1 && $a2 >= $x2 && $b2 >= $y2} { set inside 1; break }
            }
        }
        if {!$inside} { lappend uncovered "$layer {$box}" }
    }
}
set abstract_covered [expr {[llength $uncovered] == 0}]
if {!$abstract_covered} {
    puts "slice abstract: [llength $uncovered] final obstructions outside the early ones, first [lrange $uncovered 0 2]"
}

# Keep the netlist writable
# A SPEF net named like an instance is not annotated, so the renaming comes first: the
# slice clock branch was otherwise timed on ideal wires, 195 ps early at u_slice_4.
puts "[rename_clashing_nets] nets renamed apart from instances"

# Time the routed wires
write_db $build_dir/eco_clock/routed.odb
annotate_routed_parasitics $build_dir/eco_clock/routed.odb $build_dir/eco_clock/routed.spef $eco_corners
puts [format "routed: setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Routing as in grt.tcl
source flow/nlc/eco_routing.tcl

# Balance the port registers and split slow leaves
# Registers on port paths more than 40 ps from the mean arrival at SS move toward it (the
# limit is 50), and the other clock pins over 50 ps at TT (the limit is 60) get a leaf
# buffer near them. The buffer delays its pins, so a late port register must move first:
# split, u_regs/rsp_valid went from 90 to 137 ps behind the mean (slice run 9). The port
# registers stay on their leaves: split, the register of corr_data[28], behind the output
# clock gate where no move can bring it back, came 71 ps behind the mean (slice run 9's
# first ECO). Timing repair waits for the next stage, which times the new clock wires.
# The block is routed again whole (flow/common/eco_full.tcl): the held route of the changed
# nets alone left 25, 12, 11 and 15 markers in its rounds (top run 24).
lassign [repair_routed_full {
    lassign [balance_routed_port_registers 40e-12 40 BUFx2_ASAP7_75t_L] port_moves port_delays port_left port_pins
    split_slow_clock_leaves TT 50 15 BUFx8_ASAP7_75t_L [port_register_pin_names]
} $eco_corners] rerouted violations
report_stage [dict merge [clock_figures] [dict create drc_count $violations rerouted_nets $rerouted \
    abstract_covered $abstract_covered clock_buffers [llength [get_cells eco_clock_*]] \
    port_moves $port_moves port_delay_buffers $port_delays]]
