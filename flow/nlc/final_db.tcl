# The top's final database, read again from its DEF with the slice's final abstract
#
# The top is placed and routed on the slice's early abstract, and that master stays in its
# database through every stage; sign-off compares the abstract in the database with the
# one handed off (macros: 10 differences in top run 25). The DEF carries the placement,
# the wires and the grid, so the database is rebuilt from it with the final abstract. The
# early obstructions cover the final ones on every layer (abstract_covered in eco_clock).

source flow/nlc/settings.tcl
lappend flavors R
read_platform_lefs
read_def $build_dir/final/final.def
lassign $::env(FINAL_CORE) x1 y1 x2 y2
set block [ord::get_db_block]
$block setCoreArea [odb::Rect core $x1 $y1 $x2 $y2]
set core [$block getCoreArea]
if {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne [list $x1 $y1 $x2 $y2]} {
    error "final: the core outline did not take"
}
# A DEF is flat, and the names that the tree builder gave under a kept module hold escaped
# slashes (clkbuf_0_g_strip\[0\].u_bus\/request_clock) beside the plain ones of the netlist's
# modules (u_cfg_port/_0989_); parasitics can be read onto a flat database in one form
# only, so the escaped slashes become plain ones, as sign-off reads a flat layout. With
# both forms, 21,665 drivers of top run 40 took no parasitics from an extraction of this
# database; with one, every loaded driver did (eco/kit/kit.tcl, read_block_spef).
set renamed 0
foreach one [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$one getName] / plain]} {
        $one rename $plain
        incr renamed
    }
}
puts "final: $renamed names with escaped slashes made plain"
set master [[ord::get_db] findMaster nlc_slice]
if {$master eq "NULL"} {
    error "final: no nlc_slice master after reading the DEF"
}
write_db $build_dir/final/final.odb
puts "final: database rebuilt from final.def with $slice_views/nlc_slice.lef"
