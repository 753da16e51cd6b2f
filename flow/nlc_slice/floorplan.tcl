# Slice floorplan

source flow/nlc_slice/settings.tcl
open_stage floorplan synth

# Size the core from the routed cell area and the macro area.
# The cells took 9,601 um2 after global route (slice run 7); the plan leaves about
# 100 um2 more for the routed ECO's hold and setup repairs. The aspect keeps the core 79.92 um wide, so that eight
# slices in a row with their channels still span the top's 745.2 um die, and the 2:1
# outline leaves the strip under them about 52 um.
set planned_cell_area 9700
set aspect_ratio 3.97
set core_margin 0.54
set master [[ord::get_db] findMaster $macro_master]
set macro_count [llength [block_macros]]
set macro_area [expr {$macro_count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
set core_area [expr {($planned_cell_area + $macro_area) / $target_utilization}]

# Snap the width to sites and M5 tracks, the height to rows and M4 tracks
set width_grid 0.432
set height_grid 2.16
set core_width [expr {round(sqrt($core_area / $aspect_ratio) / $width_grid) * $width_grid}]
set core_height [expr {round($core_area / $core_width / $height_grid) * $height_grid}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um for %d macros (%.1f um2) and %.0f um2 of cells at %.0f %%" \
    $core_width $core_height $macro_count $macro_area $planned_cell_area [expr {100 * $target_utilization}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

save_stage
