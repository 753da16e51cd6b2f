# Cut resistances of the kit's vias for extraction
#
# The technology LEF gives the cut layers no resistance. Sign-off sets each cut layer's
# resistance in the database before its extraction, and the flow's extraction does the same
# with the platform's own values (setRC.tcl, in kilo-ohms there and in ohms in the
# database), so that both extract alike. On slice run 14 the SPEF of the routed slice came
# out the same with and without them (3.048e7 ohm over 692,067 resistors, as in sign-off's
# own SPEF of slice run 13), so the extraction rules carry the vias' resistance and the
# setting changes nothing there. A cut layer that setRC.tcl names and the technology lacks
# is an error, and so is a setRC.tcl without via resistances.
proc set_cut_resistances {} {
    global platform_dir
    set tech [ord::get_db_tech]
    set count 0
    set channel [open $platform_dir/setRC.tcl]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} continue
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "cuts: no layer $name in the technology"
        }
        $layer setResistance [expr {1000.0 * $kilohms}]
        incr count
    }
    if {$count == 0} {
        error "cuts: no via resistance in $platform_dir/setRC.tcl"
    }
    return $count
}
