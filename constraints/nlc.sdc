# nlc constraints (ps, fF)

source /opt/signoff/sdc.tcl
source flow/common/derates.tcl

# Mode
# Sign-off names func or shift. The flow times the functional clocks with scan_en and
# test_mode left free, so that placement and repair also see the shift paths.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "nlc.sdc: unknown mode $mode"
}

# Clocks
set sym_period [expr {$mode eq "shift" ? 10000 : 1000}]
set cfg_period [expr {$mode eq "shift" ? 10000 : 2500}]
create_clock -name sym_clk -period $sym_period [get_ports sym_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks sym_clk]
set_clock_uncertainty -hold 8 [get_clocks sym_clk]
set_clock_uncertainty -setup [expr {$mode eq "shift" ? 30 : 75}] [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test controls
# Case analysis: scan_en and test_mode are static in each sign-off mode.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# Case analysis: shift holds the chains in shift with the reset bypass on.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, counted from each clock's mean arrival at the registers
set sym_outside [at_mean_arrival sym_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Symbols
set_input_delay {*}$sym_outside -max 400 [get_ports {soft_in_valid soft_in_data[*]}]
set_input_delay {*}$sym_outside -min 0 [get_ports {soft_in_valid soft_in_data[*]}]
set_output_delay {*}$sym_outside -max 450 [get_ports {corr_out_valid corr_out_data[*]}]
set_output_delay {*}$sym_outside -min 0 [get_ports {corr_out_valid corr_out_data[*]}]

# Decision overlap
set_input_delay {*}$sym_outside -max 500 [get_ports {ovl_lo_in[*] ovl_hi_in[*]}]
set_input_delay {*}$sym_outside -min 0 [get_ports {ovl_lo_in[*] ovl_hi_in[*]}]
set_output_delay {*}$sym_outside -max 500 [get_ports {ovl_lo_out[*] ovl_hi_out[*]}]
set_output_delay {*}$sym_outside -min 0 [get_ports {ovl_lo_out[*] ovl_hi_out[*]}]

# Configuration streams
set_input_delay {*}$cfg_outside -max 1100 [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set_output_delay {*}$cfg_outside -max 1100 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]

# Scan chains
# The chains' ends are functional flops, so scan_in and scan_out keep a budget in every
# mode, the same as the data ports of their clock. The last chain is on cfg_clk, all
# others on sym_clk.
set chain_count [llength [get_ports {scan_in[*]}]]
set cfg_chain [expr {$chain_count - 1}]
set sym_scan_in {}
set sym_scan_out {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    lappend sym_scan_in "scan_in\[$chain\]"
    lappend sym_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$sym_outside -max 400 [get_ports $sym_scan_in]
set_input_delay {*}$sym_outside -min 0 [get_ports $sym_scan_in]
set_output_delay {*}$sym_outside -max 450 [get_ports $sym_scan_out]
set_output_delay {*}$sym_outside -min 0 [get_ports $sym_scan_out]
set_input_delay {*}$cfg_outside -max 1100 [get_ports "scan_in\[$cfg_chain\]"]
set_input_delay {*}$cfg_outside -min 0 [get_ports "scan_in\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -max 1100 [get_ports "scan_out\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -min 0 [get_ports "scan_out\[$cfg_chain\]"]

# Test controls in the flow's mode
# The specification gives scan_en and test_mode no budget outside, and sign-off holds them
# by case analysis. The flow's mode times them as ordinary inputs with the whole 1.0 ns
# cycle from the pin, as the slice's flow does from its own pins. That is ten times tighter
# than shift and needs no multicycle, which nothing here could prove, and repair still
# buffers their fanout to every flop and slice.
if {$mode eq "flow"} {
    set_input_delay {*}$sym_outside 0 [get_ports {scan_en test_mode}]
}

# Resets
# In shift the tester drives sym_rst_n and cfg_rst_n through the synchronizer bypass,
# so they are ordinary inputs of their clocks. The flow's check of unconstrained
# endpoints counts only clocked ones, so its own mode gives them the same input delays,
# which the bounds below then override.
if {$mode ne "func"} {
    set_input_delay {*}$sym_outside -max 400 [get_ports sym_rst_n]
    set_input_delay {*}$sym_outside -min 0 [get_ports sym_rst_n]
    set_input_delay {*}$cfg_outside -max 1100 [get_ports cfg_rst_n]
    set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
}
# Otherwise each reset is asynchronous and enters its own domain only through the first
# stage of its two-stage synchronizer, so its path is bounded to one period of that clock
# and has no hold check. sym_rst_n also sets the configuration clock's symbol reset flag
# (u_reset/sym_flag_stages) at its asynchronous set pins, under the same 1 ns bound. The
# flag's release passes both of its stages, so its recovery and removal need no other
# check. Sign-off does not time through the set pins to the port's ready register, so the
# project's targets check that whole path against the 1 ns that the port's closing counts
# on.
if {$mode ne "shift"} {
    # Bound: sym_rst_n reaches u_reset/u_sym_sync and the flag's set pins within one sym_clk period.
    set_max_delay $sym_period -from [get_ports sym_rst_n]
    # Bound: cfg_rst_n reaches u_reset/u_cfg_sync within one cfg_clk period.
    set_max_delay $cfg_period -from [get_ports cfg_rst_n]
    # No hold: the synchronizer samples sym_rst_n at any time.
    set_false_path -hold -from [get_ports sym_rst_n]
    # Bound: in the flow's own mode sym_rst_n's input delay counts from a reference
    # register's clock arrival (715 ps after the top's tree), which the flag's set pins,
    # clocked by cfg_clk, do not give back, so there the bound to them is two periods.
    if {$mode eq "flow"} {
        set_max_delay [expr {2 * $sym_period}] -from [get_ports sym_rst_n] -to [get_clocks cfg_clk]
    }
    # No hold: the synchronizer samples cfg_rst_n at any time.
    set_false_path -hold -from [get_ports cfg_rst_n]
}

# Clock crossings
# Every path between the clocks is in the configuration bridge, a four-phase handshake
# through nlc_sync. The request data are loaded a cfg_clk cycle before the request rises,
# the result one sym_clk cycle before the acknowledge rises, and both are held until the
# handshake falls. One cfg_clk period therefore keeps the data ahead of the synchronized
# handshake in both directions, and no hold check applies.
# Bound: configuration to symbol side, request and its data.
set_max_delay $cfg_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks sym_clk]
# Bound: symbol to configuration side, acknowledge, reset status and the result.
set_max_delay $cfg_period -ignore_clock_latency -from [get_clocks sym_clk] -to [get_clocks cfg_clk]
# No hold: the request side is held stable while the handshake is up.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks sym_clk]
# No hold: the result side is held stable while the handshake is up.
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks cfg_clk]
