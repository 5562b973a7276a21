# lsc_sw constraints of release 2.0, the 1,024-LED derivative
#
# The grade's constraints of release 1.2, which release 1.4 uses too. The derivative keeps release 1.4's
# clocks, modes, ports and port budgets in ns, and no exception names a register that the wider LED
# counters change, so only the file names differ.

# Mode, set by the mode's own file
if {![info exists mode] || $mode ni {func shift capture}} {
    error "lsc_sw_1k.sdc: read it through one of the lsc_sw_1k_MODE.sdc files"
}

# pclk
set pclk_period 8.695
if {$mode eq "shift"} {
    set pclk_period 40.0
}
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.3 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test modes
if {$mode eq "func"} {
    # Functional mode: scan chains and the test-mode bypasses are off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test mode is off, so reset synchronizers are in use.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: test mode holds the reset bypasses on.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Capture mode: scan flops take their functional inputs at speed.
    set_case_analysis 0 [get_ports scan_en]
    # Capture mode: test mode holds the reset bypasses on.
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set pclk_outside [at_mean_arrival pclk]

# Inputs from top registers: the top's register and wire take half of the cycle
set registered_budget [expr {0.50 * $pclk_period}]

# Release 1.1's period, from which the budgets in ns below are taken, and the grade's scale on them in
# scan shift
set period_1_1 9.708
set ns_scale 1.0
if {$mode eq "shift"} {
    set ns_scale [expr {$pclk_period / $period_1_1}]
}

# Video and coefficient inputs come straight from the top's ports: the top's own budgets of 4.4 and 5.3 ns
# and about 0.45 ns for its port buffer and wire, in ns as in release 1.1
set video_budget [expr {0.50 * $period_1_1 * $ns_scale}]
set coef_budget [expr {0.60 * $period_1_1 * $ns_scale}]

# Scan inputs come straight from the top's ports, behind their budget of release 1.1 in ns
set scan_budget [expr {0.55 * $period_1_1 * $ns_scale}]

# Every output passes a clamp, then a top register or multiplexer: the top takes 60%. The ready outputs
# go on through the clamp to the top's ports, ahead of their 4.4 and 5.3 ns budgets, in ns as in release
# 1.1.
set output_budget [expr {0.60 * $pclk_period}]
set ready_budget [expr {0.65 * $period_1_1 * $ns_scale}]

# BIST inputs and outputs go straight to the top's ports, behind their budgets of release 1.1 in ns
set bist_input_budget [expr {0.50 * $period_1_1 * $ns_scale}]
set bist_output_budget [expr {0.60 * $period_1_1 * $ns_scale}]

# Video and coefficient streams
set video_inputs [get_ports {vid_valid vid_data[*] vid_frame_start vid_line_end}]
set_input_delay {*}$pclk_outside -max $video_budget $video_inputs
set_input_delay {*}$pclk_outside -min 0.0 $video_inputs
set coef_inputs [get_ports {coef_valid coef_data[*] coef_frame_start coef_line_end}]
set_input_delay {*}$pclk_outside -max $coef_budget $coef_inputs
set_input_delay {*}$pclk_outside -min 0.0 $coef_inputs
set ready_outputs [get_ports {vid_ready coef_ready}]
set_output_delay {*}$pclk_outside -max $ready_budget $ready_outputs
set_output_delay {*}$pclk_outside -min 0.0 $ready_outputs

# Reset, configuration and frame index
set control_inputs [get_ports {sw_rst_n cfg_* frame_index[*]}]
set_input_delay {*}$pclk_outside -max $registered_budget $control_inputs
set_input_delay {*}$pclk_outside -min 0.0 $control_inputs
set status_outputs [get_ports {src_err_event coef_err_event sw_idle}]
set_output_delay {*}$pclk_outside -max $output_budget $status_outputs
set_output_delay {*}$pclk_outside -min 0.0 $status_outputs

# Table lookups
set lookup_outputs [get_ports {dg_valid dg_addr_* pwm_valid pwm_addr_* pwm_line_start pwm_frame_start}]
set_output_delay {*}$pclk_outside -max $output_budget $lookup_outputs
set_output_delay {*}$pclk_outside -min 0.0 $lookup_outputs
set lookup_inputs [get_ports {dg_rdata_*}]
set_input_delay {*}$pclk_outside -max $registered_budget $lookup_inputs
set_input_delay {*}$pclk_outside -min 0.0 $lookup_inputs

# BIST
set bist_inputs [get_ports {bist_en bist_sel[*] bist_port_b bist_addr[*] bist_din[*] bist_mask[*] bist_men bist_wen \
    bist_ren}]
set_input_delay {*}$pclk_outside -max $bist_input_budget $bist_inputs
set_input_delay {*}$pclk_outside -min 0.0 $bist_inputs
set_output_delay {*}$pclk_outside -max $bist_output_budget [get_ports {bist_dout[*]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {bist_dout[*]}]

# Scan
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$pclk_outside -max $scan_budget $scan_inputs
set_input_delay {*}$pclk_outside -min 0.0 $scan_inputs
set_output_delay {*}$pclk_outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[*]}]

# Clock edges of 0.5 ns at most at every clock pin, as the specification derives under Floorplan and
# clocking
set_max_transition 0.5 -clock_path [all_clocks]
