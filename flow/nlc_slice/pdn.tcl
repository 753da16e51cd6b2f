# Slice power grid

source flow/nlc_slice/settings.tcl
open_stage pdn taps

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, M5 straps, and M6 straps that are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 offset centers the straps between the macro halos, so that the rows beside the
# macros end 3.5 um from a strap at both ends. Rows fed from one side only set the worst drop.
# The straps are 0.312 um wide, since most of a cell's drop is on M5. On the routed slice of
# run 7, straps of 0.12, 0.216 and 0.312 um at one pitch dropped 4.1, 3.6 and 3.2 mV at the
# worst clock buffer.
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid: M5 straps across each macro's M4 supply pins
# Sign-off puts each macro's 2 mW on one node, which dropped 5.1 mV (0.80 %) with straps at
# 2.16 um (slice run 7), and 4.1 mV or less at 1.08 um.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check both nets and every supply pin
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/pdn/$net.grid.rpt
}

save_stage
