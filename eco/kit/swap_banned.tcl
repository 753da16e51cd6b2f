# Banned cells swapped to LVT

# The swap runs on the installed kit's views: OpenSTA compares a cell's timing arcs before
# it swaps the master, and crashes on a master that the updated kit no longer describes.
source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/common/eco_swap.tcl
source eco/kit/kit.tcl
read_platform_libs SS
read_db $::env(DATABASE)

# Rename nets named like an instance, which a SPEF cannot annotate
puts "[rename_clashing_nets] nets renamed apart from instances"

set swapped [swap_banned_instances]
if {[llength [banned_instances]]} {
    error "kit: [llength [banned_instances]] banned instances left after the swap"
}
write_db $::env(OUTPUT)
write_file $::env(OUTPUT).count "$swapped\n"
puts "$swapped banned instances swapped to LVT"
