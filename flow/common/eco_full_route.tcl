# Full detailed route of a repaired database, in a session of its own (see
# repair_routed_full in flow/common/eco_full.tcl). Environment: ECO_DESIGN, ECO_STAGE,
# ECO_INPUT (database), ECO_PREFIX (ECO_PREFIX.out gets the router's violations), ECO_FLAVORS
# (the Vt flavors to read, optional). Writes
# build/DESIGN/STAGE/full_route.odb.

source flow/$::env(ECO_DESIGN)/settings.tcl
if {[info exists ::env(ECO_FLAVORS)]} {
    set flavors $::env(ECO_FLAVORS)
}
set stage_name $::env(ECO_STAGE)
set prefix $::env(ECO_PREFIX)
# The slow corner's timing and the constraints, as in the stages' own sessions: without
# them the global route is not timing-driven (GRT-0300) and finds no clock nets, so that
# clock nets lose their M4 floor and critical nets their priority. On slice run 11 the
# full route then sent a 94 um critical net on a detour to 64 um off its line (setup
# -56.7 ps against -9.4 ps before the ECO) and put clock leaves on M2 and M3 (clock-pin
# slew 79.5 ps at TT).
read_platform_libs SS
read_db $::env(ECO_INPUT)
set_platform_rules
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $sdc_file
source flow/$::env(ECO_DESIGN)/eco_routing.tcl
set block [ord::get_db_block]

# Every signal net loses its wires and guides
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    $net clearGuides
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
puts "eco full route: wires taken off $destroyed nets"

utl::redirectStringBegin
set failed [catch {global_route -congestion_report_file $build_dir/$stage_name/full_route_congestion.rpt \
    -allow_congestion -verbose} message]
set report [utl::redirectStringEnd]
puts $report
if {$failed} {
    error $message
}
# A global route that was not timing-driven, or that found no clock net, is the fault
# above again: stop rather than route it
if {[regexp {GRT-0300} $report]} {
    error "eco full route: global route is not timing-driven (GRT-0300)"
}
if {![regexp {Found (\d+) clock nets} $report -> clock_nets] || $clock_nets == 0} {
    error "eco full route: global route found no clock nets"
}
puts "eco full route: $clock_nets clock nets"
detailed_route -output_drc $build_dir/$stage_name/full_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1} { incr unrouted }
}
if {$unrouted} {
    error "eco full route: $unrouted nets have no wires"
}
write_db $build_dir/$stage_name/full_route.odb
write_file $prefix.out "$violations\n"
puts "eco full route: $violations violations"
