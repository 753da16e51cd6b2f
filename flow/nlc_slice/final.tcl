# Slice fill and final database

# The final stage reads the constraints as sign-off does, without the kit margin
set kit_margin_repair 0
source flow/nlc_slice/settings.tcl
source flow/common/tree.tcl
# The swap stages may have placed RVT cells (flow/common/eco_swap.tcl)
lappend flavors R
open_tree_stage final eco_patch_swap

# Fill the empty sites with fill of each row's Vt. Fill cells carry only the rails, so routed
# wires are not disturbed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement

# Macro-grid via pads
# pdngen gives each via between a macro's M4 supply pin (0.096 um tall) and an M5 strap of
# the macro grid an M4 pad of the pin's height. The deck's M4.W.3 bars an M4 shape whose
# vertical width is an even multiple of the 24 nm minimum, and the macro's GDS is empty,
# so that each pad stands alone in the GDS: 9,190 markers over the slices' macro columns in
# top run 27. Each such via is replaced by one whose pad is 0.072 um tall, its lower edge
# kept and its upper edge 0.024 um above the cuts, both on the 24 nm grid, still inside
# the pin. The cuts and the M5 pad are unchanged.
proc trim_macro_via_pads {name height} {
    set block [ord::get_db_block]
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        error "final: no via $name in the database"
    }
    set m4 [[ord::get_db_tech] findLayer M4]
    set trimmed [odb::dbVia_create $block ${name}_P$height]
    set pads 0
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        set top [$box yMax]
        if {$layer eq $m4} {
            set top [expr {[$box yMin] + $height}]
            incr pads
        }
        odb::dbBox_create $trimmed $layer [$box xMin] [$box yMin] [$box xMax] $top
    }
    if {$pads != 1} {
        error "final: via $name has $pads M4 boxes, not one"
    }
    set replaced 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox getBlockVia] ne $via} continue
                lassign [$sbox getViaXY] x y
                set shape [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire $trimmed $x $y $shape
                incr replaced
            }
        }
    }
    if {$replaced == 0} {
        error "final: via $name is not used"
    }
    return $replaced
}
set trimmed_pads [trim_macro_via_pads VIA45_1_2_58_58 72]
puts "$trimmed_pads macro-grid vias given 0.072 um pads"

# Time the patch's extraction: the patch routes every net again inside the first route's
# guides, and the swap stage after it changes no wire
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/eco_patch/eco_patch.spef
}
save_stage [dict merge [tree_figures] [dict create trimmed_via_pads $trimmed_pads]]
write_def $build_dir/final/final.def
write_verilog $build_dir/final/nlc_slice.v
