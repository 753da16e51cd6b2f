# Detailed route of every signal net of a repaired database inside its guides, in a session
# of its own (see repair_routed_guided in flow/common/eco_guided.tcl). Environment:
# ECO_DESIGN, ECO_STAGE, ECO_INPUT (database), ECO_PREFIX (ECO_PREFIX.out gets the router's
# violations). Writes build/DESIGN/STAGE/guided_route.odb.

source flow/$::env(ECO_DESIGN)/settings.tcl
set stage_name $::env(ECO_STAGE)
set prefix $::env(ECO_PREFIX)
read_db $::env(ECO_INPUT)
source flow/$::env(ECO_DESIGN)/eco_routing.tcl
set block [ord::get_db_block]

# Every signal net loses its wires and keeps its guides
set destroyed 0
set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} {
        incr unguided
    }
}
if {$unguided} {
    error "eco guided route: $unguided signal nets have no guides"
}
# Clear the first route's access points, since the router crashed writing its new ones
# over them (odb::dbITerm::setAccessPoint, slice run 9)
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
                    $mpin clearPinAccess $index
                }
            }
        }
    }
}
puts "eco guided route: wires taken off $destroyed nets"

detailed_route -output_drc $build_dir/$stage_name/guided_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1} { incr unrouted }
}
if {$unrouted} {
    error "eco guided route: $unrouted nets have no wires"
}
write_db $build_dir/$stage_name/guided_route.odb
write_file $prefix.out "$violations\n"
puts "eco guided route: $violations violations"
