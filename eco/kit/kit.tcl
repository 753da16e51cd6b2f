# Kit update on a routed database

set kit_dir build/kit

# Read the updated kit's Liberty in place of the installed one
proc read_updated_libs {corners} {
    global kit_dir macro_lib flavors flavor_names library_releases
    suppress_message STA 1212
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files {}
        foreach flavor $flavors {
            dict for {family release} $library_releases {
                set pattern $kit_dir/lib/NLDM/asap7sc7p5t_${family}_[dict get $flavor_names $flavor]_${corner}_nldm_${release}.lib*
                set found [glob -nocomplain $pattern]
                if {![llength $found]} {
                    error "kit: no $pattern (run make kit)"
                }
                lappend files {*}$found
            }
        }
        lappend files $macro_lib
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

proc banned_masters {} {
    global kit_dir
    set names {}
    foreach line [split [read_file $kit_dir/banned_cells.txt] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend names $line
        }
    }
    if {![llength $names]} {
        error "kit: $kit_dir/banned_cells.txt names no cell"
    }
    return $names
}

proc banned_instances {} {
    set banned [dict create]
    foreach name [banned_masters] {
        dict set banned $name 1
    }
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $banned [[$inst getMaster] getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

# Swap each banned instance for its LVT twin, which has the same outline and pins
proc swap_banned_instances {} {
    set swapped 0
    foreach inst [banned_instances] {
        set twin [flavor_master [$inst getMaster] L]
        if {$twin eq "NULL"} {
            error "kit: no LVT twin for [$inst getName] ([[$inst getMaster] getName])"
        }
        $inst swapMaster $twin
        incr swapped
    }
    return $swapped
}

# Keep the swaps and repairs off the banned cells
proc bar_banned_cells {} {
    set ::kit_banned [dict create]
    foreach name [banned_masters] {
        dict set ::kit_banned $name 1
    }
    foreach name [dict keys $::kit_banned] {
        if {[llength [get_lib_cells -quiet */$name]]} {
            set_dont_use [get_lib_cells */$name]
        }
    }
    if {[info commands flavor_master_installed] eq ""} {
        rename flavor_master flavor_master_installed
        proc flavor_master {master flavor} {
            set other [flavor_master_installed $master $flavor]
            if {$other ne "NULL" && [dict exists $::kit_banned [$other getName]]} {
                return NULL
            }
            return $other
        }
    }
}

# Extract with the updated rules in a session of its own, and annotate every corner
proc annotate_kit_parasitics {database spef corners} {
    global kit_dir
    set ::env(DATABASE) $database
    set ::env(SPEF) $spef
    set ::env(RULES) $kit_dir/rcx_patterns.rules
    exec openroad -no_init -exit -threads 1 eco/kit/extract.tcl > [file rootname $spef]_extraction.log 2>@1
    read_block_spef $spef $corners
}

# Read a SPEF onto the open database at each of CORNERS (none: the one corner). The top's
# final database, read back from its DEF (flow/nlc/final_db.tcl), is flat and its names hold
# only plain slashes, which are no hierarchy: the reader would look for a module there, so
# such a database reads a copy with '|' as the divider, as sign-off does. The slice's flat
# database, whose names hold both forms, reads with '/' (its annotation passed so in slice
# run 19's kit update); every caller checks the annotation after (check_annotation).
proc read_block_spef {spef {corners {}}} {
    set block [ord::get_db_block]
    set names [lmap one [concat [$block getInsts] [$block getNets]] { $one getName }]
    if {![[ord::get_db] hasHierarchy] && [lsearch -regexp $names {[^\\]/}] >= 0
            && [lsearch -regexp $names {\\/}] < 0} {
        set handle [open $spef]
        set text [read $handle]
        close $handle
        if {![regsub {\*DIVIDER /\n} $text "*DIVIDER |\n" text]} {
            error "kit: no '*DIVIDER /' line in $spef"
        }
        set spef [file rootname $spef]_flat.spef
        set handle [open $spef w]
        puts -nonewline $handle $text
        close $handle
        sta::set_path_divider |
    }
    if {[llength $corners]} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
    sta::set_path_divider /
}
