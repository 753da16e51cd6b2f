# nlc flow settings

set design nlc
set build_dir build/nlc
set sdc_file constraints/nlc.sdc
# The slice's views: the final ones unless a stage is given the early ones (flow/top.mk)
set slice_views [expr {[info exists ::env(SLICE_VIEW_DIR)] ? $::env(SLICE_VIEW_DIR) : "$build_dir/slice"}]
# Repair times the strips' registers, which capture the strip's long nets, with the kit
# margin (flow/common/kit_margin.tcl)
set kit_margin_patterns {*u_strip*}
source flow/common/stage.tcl

# Read the slice's abstract and timing view with the kit's. The port drivers of the
# constraints are BUFx4_ASAP7_75t_R, so the RVT buffers are read too, and barred from use.
rename read_platform_lefs read_kit_lefs
proc read_platform_lefs {} {
    global slice_views
    read_kit_lefs
    read_lef $slice_views/nlc_slice.lef
}
rename read_platform_libs read_kit_libs
proc read_platform_libs {{corners SS}} {
    global platform_dir slice_views
    read_kit_libs $corners
    foreach corner $corners {
        set files [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
        lappend files $slice_views/nlc_slice_$corner.lib
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}
rename set_platform_rules set_kit_rules
proc set_platform_rules {} {
    set_kit_rules
    set_dont_use *_ASAP7_75t_R
}

# Floorplan
# The slices stand in one row, west to east, with plain channels between them and the
# strip of the top's own logic under them. Slice origins step by 0.432 um, which is on
# both the M5 track pitch and the site width, so the slices' pins land on the top's
# M5 tracks.
set channel_min 10.0
set channel_max 12.0
set strip_height 51.84
set core_margin 1.08
set width_grid 0.432
set slice_orient R0

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_length 0.384
set pin_edge 1.08
set pin_gap 0.192

# Power grid
set supply_voltage 0.63
set mesh_pitch 6.0
set mesh_width 2.0
set slice_strap_pitch 2.16
set strip_strap_pitch 10.8

# Scan
# The slices' chains come first on scan_in and scan_out, the same number for every slice, and
# the top's own chains follow, all on sym_clk but the last, which is on cfg_clk.
set scan_chain_limit 1000

proc scan_port_count {} {
    return [llength [lsearch -all -regexp [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
}

proc slice_chain_count {} {
    set master [[ord::get_db] findMaster nlc_slice]
    return [llength [lsearch -all -regexp [lmap mterm [$master getMTerms] {$mterm getName}] {^scan_in\[\d+\]$}]]
}

proc top_scan_groups {} {
    set count [scan_port_count]
    set symbol_chains {}
    for {set chain [expr {8 * [slice_chain_count]}]} {$chain < $count - 1} {incr chain} {
        lappend symbol_chains $chain
    }
    return [dict create sym_clk $symbol_chains cfg_clk [list [expr {$count - 1}]]]
}

# Placement and repair
set placement_density 0.50
set min_routing_layer M2
set max_routing_layer M7

# Worst setup and hold slack and setup TNS of each clock's own paths, in ps
proc clock_figures {} {
    set figures {}
    foreach clock {sym_clk cfg_clk} {
        foreach {delay name} {max setup min hold} {
            set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
            set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
            dict set figures ${clock}_${name}_wns_ps [format %.1f $slack]
        }
        set total 0.0
        foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.0] {
            set total [expr {$total + [get_property $path slack]}]
        }
        dict set figures ${clock}_setup_tns_ps [format %.1f $total]
    }
    return $figures
}
