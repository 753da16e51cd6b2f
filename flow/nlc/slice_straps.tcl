# Top: move the M7 straps over each slice, with their vias, along x on the routed database
#
# Sign-off's static IR analysis feeds each slice at the middle of its supply pins, the M6
# straps that span the slice. The grid of flow/nlc/pdn.tcl puts a VDD strap over that line
# and the two nearest VSS straps 1.08 um to either side, so every VSS pin carried the whole
# slice's share 1.08 um along M6 each way before it met a via: top run 31 read VSS at 1.83 %
# against VDD's 1.51 %, both worst at a slice's middle. Moved by half the distance between
# the nets' straps, each net has a strap 0.54 um from that line. No top signal crosses a slice
# on M7 (the slices' grid takes the layer there), but the strip's signals climb on M7 to the
# slices' pins just below their lower edge. The straps keep their width and pitch, and the
# V6 and V7 vias move with them, but for those that would come within 0.1 um of a signal's
# shape on M7; each strap then runs from its lowest via to its highest, and one that would
# leave the slice's pin span is removed with its vias. The move fails if a
# moved strap comes within 0.1 um of a signal's shape on M7, or if a grid is no longer
# connected. Only supply shapes change, so the routed signal wires and the extraction stand.

# Signal shapes on M7 (wires, and the whole outline of vias to or from M7) within GAP dbu
# of any of BOXES, each {x1 y1 x2 y2}: a list of {net x1 y1 x2 y2}
proc m7_signal_shapes_near {boxes gap} {
    set block [ord::get_db_block]
    set m7 [[ord::get_db_tech] findLayer M7]
    set x_low 1e12; set x_high -1e12
    foreach box $boxes {
        set x_low [expr {min($x_low, [lindex $box 0] - $gap)}]
        set x_high [expr {max($x_high, [lindex $box 2] + $gap)}]
    }
    set near {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    if {[$via getBottomLayer] ne $m7 && [$via getTopLayer] ne $m7} continue
                } elseif {[$shape getTechLayer] ne $m7} {
                    continue
                }
                set sx1 [$shape xMin]; set sy1 [$shape yMin]; set sx2 [$shape xMax]; set sy2 [$shape yMax]
                if {$sx2 < $x_low || $sx1 > $x_high} continue
                foreach box $boxes {
                    lassign $box bx1 by1 bx2 by2
                    if {$sx1 < $bx2 + $gap && $sx2 > $bx1 - $gap && $sy1 < $by2 + $gap && $sy2 > $by1 - $gap} {
                        lappend near [list [$net getName] $sx1 $sy1 $sx2 $sy2]
                        break
                    }
                }
            }
        }
    }
    return $near
}

# Whether BOX (a dbSBox) is a strap of a slice's grid: an M7 wire inside the slice OUTLINE
# {x1 y1 x2 y2} along x, and along y within 0.5 um of it
proc is_slice_strap {box outline m7} {
    lassign $outline x1 y1 x2 y2
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    return [expr {![$box isVia] && [$box getTechLayer] eq $m7 && $cx > $x1 && $cx < $x2
        && [$box yMin] >= $y1 - 500 && [$box yMax] <= $y2 + 500}]
}

# The supply shapes on M7 within GAP dbu of the OUTLINES that do not move: the strip's
# straps, which end at a slice's lower edge, and their vias to M6 and M8 (the whole outline
# of each via). A list of {net x1 y1 x2 y2}.
proc m7_fixed_supply_shapes {outlines gap} {
    set block [ord::get_db_block]
    set m7 [[ord::get_db_tech] findLayer M7]
    set fixed {}
    foreach net_name {VDD VSS} {
        set straps {}
        set others {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                set near ""
                foreach outline $outlines {
                    lassign $outline x1 y1 x2 y2
                    if {[$box xMin] < $x2 + $gap && [$box xMax] > $x1 - $gap
                            && [$box yMin] < $y2 + $gap && [$box yMax] > $y1 - $gap} {
                        set near $outline
                        break
                    }
                }
                if {$near eq ""} continue
                set strap 0
                foreach outline $outlines {
                    if {[is_slice_strap $box $outline $m7]} { set strap 1; break }
                }
                if {$strap} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } elseif {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    if {[$via getBottomLayer] eq $m7 || [$via getTopLayer] eq $m7} {
                        lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] via]
                    }
                } elseif {[$box getTechLayer] eq $m7} {
                    lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
                }
            }
        }
        # A via on a slice's strap moves with it
        foreach other $others {
            lassign $other bx1 by1 bx2 by2 kind
            if {$kind eq "via"} {
                set cx [expr {($bx1 + $bx2) / 2}]
                set cy [expr {($by1 + $by2) / 2}]
                set on 0
                foreach strap $straps {
                    lassign $strap sx1 sy1 sx2 sy2
                    if {$sx1 <= $cx && $cx <= $sx2 && $sy1 <= $cy && $cy <= $sy2} { set on 1; break }
                }
                if {$on} continue
            }
            lappend fixed [list $net_name $bx1 $by1 $bx2 $by2]
        }
    }
    return $fixed
}

# Returns a dict: slice -> number of straps moved and removed for each net
proc shift_slice_straps {shift_um} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set shift [expr {round($shift_um * $dbu)}]
    set m7 [$tech findLayer M7]
    set figures {}
    set slices 0
    set moved_boxes {}
    set dropped_vias 0
    # The signals' M7 shapes within 2 um of a slice
    set outlines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "nlc_slice"} continue
        set bbox [$inst getBBox]
        lappend outlines [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    set signals [m7_signal_shapes_near $outlines 2000]
    # and the supply shapes on M7 that stay: the strip's straps end 0.07 um below the
    # slices' straps that stand over them, and where a moved strap came to overlap one, the
    # two made a bent M7 shape, 0.88 um wide, with V7 cuts too close (top run 32's drc)
    set fixed [m7_fixed_supply_shapes $outlines 2000]
    puts "slice straps: [llength $signals] signal and [llength $fixed] fixed supply shapes on M7 near the slices"
    set obstacles [concat $signals $fixed]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "nlc_slice"} continue
        incr slices
        if {[$inst getOrient] ne "R0"} {
            error "slice straps: [$inst getName] is not in R0, which the pin geometry below assumes"
        }
        lassign [$inst getOrigin] ox oy
        set bbox [$inst getBBox]
        set x1 [$bbox xMin]; set y1 [$bbox yMin]; set x2 [$bbox xMax]; set y2 [$bbox yMax]
        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            # The slice's M6 supply pins of this net, in the top's coordinates
            set pins {}
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getName] ne $net_name} continue
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        set layer [$shape getTechLayer]
                        if {$layer eq "NULL" || [$layer getName] ne "M6"} continue
                        lappend pins [list [expr {[$shape xMin] + $ox}] [expr {[$shape yMin] + $oy}] \
                            [expr {[$shape xMax] + $ox}] [expr {[$shape yMax] + $oy}]]
                    }
                }
            }
            if {[llength $pins] == 0} {
                error "slice straps: no M6 pin of $net_name on [$inst getName]"
            }
            set moved 0
            set removed 0
            set full_via ""
            foreach swire [$net getSWires] {
                # The slice grid's straps lie within the slice's outline; the strip's straps
                # below it, which end at its lower edge, stay
                set straps {}
                set candidates {}
                foreach box [$swire getWires] {
                    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {$cx <= $x1 || $cx >= $x2} continue
                    if {[$box isVia]} {
                        lappend candidates $box
                    } elseif {[is_slice_strap $box [list $x1 $y1 $x2 $y2] $m7]} {
                        lappend straps $box
                    }
                }
                # The vias on those straps, to M6 below or M8 above
                set vias {}
                foreach box $candidates {
                    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                    set on 0
                    foreach strap $straps {
                        if {[$strap xMin] <= $cx && $cx <= [$strap xMax] && [$strap yMin] <= $cy && $cy <= [$strap yMax]} {
                            set on 1
                            break
                        }
                    }
                    if {!$on} continue
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        error "slice straps: a $net_name via at $cx $cy over [$inst getName] is not a generated via"
                    }
                    # Vias between M8 and M9 above a strap stay
                    set bottom [[$via getBottomLayer] getName]
                    if {$bottom ni {M6 M7}} continue
                    lappend vias [list $box $via $cx $cy $bottom]
                }
                # The straps' new spans along x; the shapes are made once their vias are
                set new_straps {}
                foreach box $straps {
                    set a [expr {[$box xMin] + $shift}]
                    set c [expr {[$box xMax] + $shift}]
                    set type [$box getWireShapeType]
                    odb::dbSBox_destroy $box
                    if {$a < $x1 + 200 || $c > $x2 - 200} {
                        incr removed
                        continue
                    }
                    lappend new_straps [list $a $c $type]
                }
                # Each strap's lowest and highest via edge
                set reach {}
                foreach entry $vias {
                    lassign $entry box via cx cy bottom
                    set type [$box getWireShapeType]
                    set width [expr {[$box xMax] - [$box xMin]}]
                    odb::dbSBox_destroy $box
                    set x [expr {$cx + $shift}]
                    set index -1
                    set strap ""
                    foreach span $new_straps {
                        incr index
                        if {[lindex $span 0] <= $x && $x <= [lindex $span 1]} { set strap $span; break }
                    }
                    if {$strap eq ""} continue
                    if {$bottom eq "M7"} {
                        set made [odb::dbSBox_create $swire $via $x $cy $type]
                    } else {
                        # M6 to M7: the via of the strap's full width wherever a pin lies under
                        # the whole strap. The straps at the slice's edges had narrower vias
                        # where they overhung a pin's end; a strap that moves off a pin's end
                        # keeps none.
                        lassign $strap a c
                        set covered 0
                        foreach pin $pins {
                            lassign $pin px1 py1 px2 py2
                            if {$py1 <= $cy && $cy <= $py2 && $px1 <= $a && $c <= $px2} { set covered 1 }
                        }
                        if {!$covered} continue
                        if {$full_via eq ""} {
                            set full_via [$block findVia via6_7_544_288_3_2_340_80]
                            if {$full_via eq "NULL"} {
                                error "slice straps: no via6_7_544_288_3_2_340_80 in the database"
                            }
                        }
                        if {$width == $c - $a} {
                            set made [odb::dbSBox_create $swire $via [expr {($a + $c) / 2}] $cy $type]
                        } else {
                            set made [odb::dbSBox_create $swire $full_via [expr {($a + $c) / 2}] $cy $type]
                        }
                    }
                    # A via whose M7 part comes within 0.1 um of a signal's shape is left out
                    # (a V7 via at the slice's lower edge, under which a strip signal climbs
                    # to the slice's pin on M7)
                    set clash 0
                    foreach signal $obstacles {
                        lassign $signal - sx1 sy1 sx2 sy2
                        if {$sx1 < [$made xMax] + 100 && $sx2 > [$made xMin] - 100
                                && $sy1 < [$made yMax] + 100 && $sy2 > [$made yMin] - 100} {
                            set clash 1
                            break
                        }
                    }
                    if {$clash} {
                        odb::dbSBox_destroy $made
                        incr dropped_vias
                        continue
                    }
                    set low [$made yMin]
                    set high [$made yMax]
                    if {[dict exists $reach $index]} {
                        lassign [dict get $reach $index] old_low old_high
                        set low [expr {min($low, $old_low)}]
                        set high [expr {max($high, $old_high)}]
                    }
                    dict set reach $index [list $low $high]
                }
                # The straps, from their lowest via to their highest. The grid's VSS straps
                # reached 0.12 um below the slice, where the strip's signals climb on M7 to
                # the slice's pins: moved west, two of them met such a wire (top run 32,
                # request_in_wdata[64] and request_wdata[22], shorted to VSS in sign-off's lvs).
                set index -1
                foreach span $new_straps {
                    incr index
                    lassign $span a c type
                    if {![dict exists $reach $index]} {
                        incr removed
                        continue
                    }
                    lassign [dict get $reach $index] low high
                    odb::dbSBox_create $swire $m7 $a $low $c $high $type
                    lappend moved_boxes [list $a $low $c $high]
                    incr moved
                }
            }
            if {$moved == 0} {
                error "slice straps: no $net_name strap found over [$inst getName]"
            }
            dict set figures [$inst getName] $net_name [list $moved $removed]
            puts [format "slice straps: %s %s: %d moved by %.3f um, %d removed" [$inst getName] $net_name \
                $moved $shift_um $removed]
        }
    }
    if {$slices == 0} {
        error "slice straps: no slice in the design"
    }
    # No moved strap may come within 0.1 um of a signal's shape on M7, or of a supply shape
    # on M7 that stayed
    set near [m7_signal_shapes_near $moved_boxes 100]
    foreach shape $fixed {
        lassign $shape - fx1 fy1 fx2 fy2
        foreach box $moved_boxes {
            lassign $box bx1 by1 bx2 by2
            if {$fx1 < $bx2 + 100 && $fx2 > $bx1 - 100 && $fy1 < $by2 + 100 && $fy2 > $by1 - 100} {
                lappend near $shape
                break
            }
        }
    }
    if {[llength $near] > 0} {
        error "slice straps: [llength $near] shapes on M7 within 0.1 um of a moved strap, the first [lindex $near 0]"
    }
    puts "slice straps: no signal or fixed supply shape on M7 within 0.1 um of the [llength $moved_boxes]\
        moved straps; $dropped_vias vias left out near them"
    # Every strap must still reach the grid
    foreach net_name {VDD VSS} {
        if {![check_power_grid -net $net_name]} {
            error "slice straps: the $net_name grid is not connected after the move"
        }
    }
    return $figures
}
