# Top strip rows and taps

source flow/nlc/settings.tcl
open_stage rows pins
set block [ord::get_db_block]

# Keep rows only in the strip under the slices, so the channels stay plain routing.
# The row under the slices goes too: its M2 rail on their south edge shorted VSS to each
# slice's obstruction (top run 18).
set strip_top [tcl::mathfunc::min {*}[lmap inst [block_macros] {[$inst getBBox] yMin}]]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_top [expr {$strip_top - [$row_box dy]}]
set kept 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $row_top} {
        odb::dbRow_destroy $row
    } else {
        incr kept
    }
}
puts "$kept rows in the strip"

# Insert taps. The rows end below the slices, so no halo is cut from them.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 0 -halo_width_y 0

save_stage [dict merge [clock_figures] [dict create strip_rows $kept]]
