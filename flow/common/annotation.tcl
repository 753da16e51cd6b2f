# Parasitic annotation check for a view or a stage that reads a SPEF

# Fail unless every driver whose net has a load is annotated in full. Drivers without a
# load (the tree's dummy loads, unused outputs) have no wire to annotate.
proc check_annotation {} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "annotation: unparsed report: [string range $text 0 200]"
    }
    if {$partial} {
        error "annotation: $partial drivers partially unannotated"
    }
    set loaded {}
    set listed 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        incr listed
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
            if {![llength $net]} {
                error "annotation: no net named as port $name"
            }
        } else {
            error "annotation: no pin or port $name"
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    if {$listed != $unannotated} {
        error "annotation: $unannotated unannotated drivers reported, $listed listed"
    }
    if {[llength $loaded]} {
        error "annotation: [llength $loaded] drivers with loads unannotated: [lrange $loaded 0 9]"
    }
    puts "annotation: every loaded driver annotated ($unannotated without loads left out)"
}
