# nlc_slice flow settings

set design nlc_slice
set build_dir build/nlc_slice
set sdc_file constraints/nlc_slice.sdc
# Repair times the update loop, its registers and the table macros, with the kit margin
# (flow/common/kit_margin.tcl)
set kit_margin_patterns {*u_update* *u_ram*}
source flow/common/stage.tcl

# Floorplan
set target_utilization 0.53
set macro_master fakeregfile_64x64
set macro_rows 8
set macro_halo_x 1.08
set macro_halo_y 2.16

# Scan
set scan_clock sym_clk
set scan_chains {0 1 2 3 4 5 6 7}
set scan_chain_limit 1000

# Routing
set min_routing_layer M2
set max_routing_layer M6
