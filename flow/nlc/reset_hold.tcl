# Hold from the resets in the routed ECO
#
# The constraints' own mode gives sym_rst_n and cfg_rst_n no hold check, since each is
# asynchronous in func. Sign-off's shift mode times both as ordinary inputs of their clocks,
# through the synchronizers' bypass, and read -109.9 ps of hold at SS from sym_rst_n into
# u_reset/u_sym_sync/first_stage on top run 27, a path that the flow never repaired. The
# routed ECO's stages take the hold exception off, so that their repair and swaps see the
# paths with the input delays that the flow's mode gives them (0 ps at the minimum, as in
# shift). A reset without a timed hold path afterwards is an error.
foreach reset {sym_rst_n cfg_rst_n} {
    unset_path_exceptions -hold -from [get_ports $reset]
    set paths [find_timing_paths -from [get_ports $reset] -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        error "reset_hold: no hold path from $reset once its exception is off"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || $slack > 1e6} {
        error "reset_hold: hold from $reset is not timed (slack $slack)"
    }
    puts [format "reset_hold: hold from %s timed, worst %.1f ps" $reset $slack]
}
