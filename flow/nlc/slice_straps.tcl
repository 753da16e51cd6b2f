# Top: move the M7 straps over each slice, with their vias, along x on the routed database
#
# Sign-off's static IR analysis feeds each slice at the middle of its supply pins, the M6
# straps that span the slice. The grid of flow/nlc/pdn.tcl puts a VDD strap over that line
# and the two nearest VSS straps 1.08 um to either side, so every VSS pin carried the whole
# slice's share 1.08 um along M6 each way before it met a via: top run 31 read VSS at 1.83 %
# against VDD's 1.51 %, both worst at a slice's middle. Moved by half the distance between
# the nets' straps, each net has a strap 0.54 um from that line. No top signal crosses a slice
# on M7 (the slices' grid takes the layer there), the straps keep their width, pitch and
# length, and the V6 and V7 vias move with them; a strap that would leave the slice's pin
# span is removed with its vias. Only supply shapes change, so the routed signal wires and
# the extraction stand.

# Returns a dict: slice -> number of straps moved and removed for each net
proc shift_slice_straps {shift_um} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set shift [expr {round($shift_um * $dbu)}]
    set m7 [$tech findLayer M7]
    set figures {}
    set slices 0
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
                    } elseif {[$box getTechLayer] eq $m7 && [$box yMin] >= $y1 - 500 && [$box yMax] <= $y2 + 500} {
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
                set new_straps {}
                foreach box $straps {
                    set a [expr {[$box xMin] + $shift}]
                    set c [expr {[$box xMax] + $shift}]
                    set b [$box yMin]; set d [$box yMax]
                    set type [$box getWireShapeType]
                    odb::dbSBox_destroy $box
                    if {$a < $x1 + 200 || $c > $x2 - 200} {
                        incr removed
                        continue
                    }
                    odb::dbSBox_create $swire $m7 $a $b $c $d $type
                    lappend new_straps [list $a $c]
                    incr moved
                }
                foreach entry $vias {
                    lassign $entry box via cx cy bottom
                    set type [$box getWireShapeType]
                    set width [expr {[$box xMax] - [$box xMin]}]
                    odb::dbSBox_destroy $box
                    set x [expr {$cx + $shift}]
                    set strap ""
                    foreach span $new_straps {
                        if {[lindex $span 0] <= $x && $x <= [lindex $span 1]} { set strap $span }
                    }
                    if {$strap eq ""} continue
                    if {$bottom eq "M7"} {
                        odb::dbSBox_create $swire $via $x $cy $type
                        continue
                    }
                    # M6 to M7: the via of the strap's full width wherever a pin lies under the
                    # whole strap. The straps at the slice's edges had narrower vias where they
                    # overhung a pin's end; a strap that moves off a pin's end keeps none.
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
                    if {$width == [expr {$c - $a}]} {
                        odb::dbSBox_create $swire $via [expr {($a + $c) / 2}] $cy $type
                    } else {
                        odb::dbSBox_create $swire $full_via [expr {($a + $c) / 2}] $cy $type
                    }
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
    # Every strap must still reach the grid
    foreach net_name {VDD VSS} {
        if {![check_power_grid -net $net_name]} {
            error "slice straps: the $net_name grid is not connected after the move"
        }
    }
    return $figures
}
