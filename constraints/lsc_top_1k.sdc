# lsc_top constraints of release 2.0, the 1,024-LED derivative
#
# The grade's constraints of release 1.2, which release 1.4 uses too. The derivative keeps release 1.4's
# clocks, modes, ports and port budgets in ns, and no exception names a register that the wider LED
# counters change, so only the file names differ.

# Mode, set by the mode's own file
if {![info exists mode] || $mode ni {func standby shift capture}} {
    error "lsc_top_1k.sdc: read it through one of the lsc_top_1k_MODE.sdc files"
}

# pclk
set pclk_period 8.695
if {$mode eq "shift"} {
    set pclk_period 40.0
}
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.3 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# hclk
set hclk_period 20.0
if {$mode eq "shift"} {
    set hclk_period 40.0
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test modes
if {$mode in {func standby}} {
    # Functional modes: scan chains are off and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
    # Functional modes: test mode is off, so the reset synchronizers are in use.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: test mode holds the reset bypasses and the partition clock on.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Capture mode: scan flops take their functional inputs at speed.
    set_case_analysis 0 [get_ports scan_en]
    # Capture mode: test mode holds the reset bypasses and the partition clock on.
    set_case_analysis 1 [get_ports scan_mode]
}

# Standby
if {$mode eq "standby"} {
    # Standby: VDD_SW is off and the clamps hold every partition output at 0. The synchronizer stores
    # pwr_iso_en inverted, so its last flop's output is held at 0, and the clamps and the stopped
    # partition clock are timed as they stand in standby.
    set_case_analysis 0 [get_pins {u_iso_sync.stored*/Q}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Crossings between pclk and hclk
# pclk and hclk are asynchronous. Every crossing goes through a two-flop synchronizer or carries data held
# stable under a synchronized handshake, so only its delay is bounded, to one pclk period, and hold does
# not apply.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks hclk]
# Asynchronous crossing from pclk to hclk: no hold relation exists.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks hclk]
# Crossing from hclk to pclk: synchronized or held data, so the wire delay is bounded to one pclk period.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pclk]
# Asynchronous crossing from hclk to pclk: no hold relation exists.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pclk]

# Port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set pclk_outside [at_mean_arrival pclk]
set hclk_outside [at_mean_arrival hclk]

# Half a period for every port in scan shift
set pclk_half [expr {0.5 * $pclk_period}]
set hclk_half [expr {0.5 * $hclk_period}]

# BIST, scan and test inputs on pclk keep release 1.1's delays in ns, half of 9.708 ns outside scan shift,
# so that the test controller's budget does not shrink with the grade's period
set pclk_test_budget 4.854
if {$mode eq "shift"} {
    set pclk_test_budget $pclk_half
}

# Video
set video_budget 4.4
if {$mode eq "shift"} {
    set video_budget $pclk_half
}
set video_inputs [get_ports {vid_valid vid_data[*] vid_frame_start vid_line_end}]
set_input_delay {*}$pclk_outside -max $video_budget $video_inputs
set_input_delay {*}$pclk_outside -min 0.0 $video_inputs
set_output_delay {*}$pclk_outside -max $video_budget [get_ports vid_ready]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports vid_ready]

# Coefficients
set coef_budget 5.3
if {$mode eq "shift"} {
    set coef_budget $pclk_half
}
set coef_inputs [get_ports {coef_valid coef_data[*] coef_frame_start coef_line_end}]
set_input_delay {*}$pclk_outside -max $coef_budget $coef_inputs
set_input_delay {*}$pclk_outside -min 0.0 $coef_inputs
set_output_delay {*}$pclk_outside -max $coef_budget [get_ports coef_ready]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports coef_ready]

# Serializer
set ser_budget 3.9
if {$mode eq "shift"} {
    set ser_budget $pclk_half
}
set ser_outputs [get_ports {ser_valid ser_data[*] ser_line_start ser_subframe_start}]
set_output_delay {*}$pclk_outside -max $ser_budget $ser_outputs
set_output_delay {*}$pclk_outside -min 0.0 $ser_outputs

# AHB-Lite. ahb_hresetn resets only hclk flops and is released synchronously to hclk, so it is timed as an
# AHB input, with recovery and removal at the flops.
set ahb_input_budget 10.0
set ahb_output_budget 9.0
if {$mode eq "shift"} {
    set ahb_input_budget $hclk_half
    set ahb_output_budget $hclk_half
}
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_hwrite ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] \
    ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$hclk_outside -max $ahb_input_budget $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$hclk_outside -max $ahb_output_budget $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# BIST
set bist_inputs [get_ports {bist_en bist_sel[*] bist_port_b bist_addr[*] bist_din[*] bist_mask[*] bist_men bist_wen \
    bist_ren}]
set_input_delay {*}$pclk_outside -max $pclk_test_budget $bist_inputs
set_input_delay {*}$pclk_outside -min 0.0 $bist_inputs
set_output_delay {*}$pclk_outside -max $pclk_test_budget [get_ports {bist_dout[*]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {bist_dout[*]}]

# Scan enable and test mode reach registers of both clocks
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$pclk_outside -max $pclk_test_budget $test_inputs
set_input_delay {*}$pclk_outside -min 0.0 $test_inputs
set_input_delay {*}$hclk_outside -max $hclk_half -add_delay $test_inputs
set_input_delay {*}$hclk_outside -min 0.0 -add_delay $test_inputs

# Scan chains 0 to 16 on pclk
set pclk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set pclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$pclk_outside -max $pclk_test_budget $pclk_scan_in
set_input_delay {*}$pclk_outside -min 0.0 $pclk_scan_in
set_output_delay {*}$pclk_outside -max $pclk_test_budget $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0.0 $pclk_scan_out

# Scan chains 17 to 19 on hclk
set hclk_scan_in [get_ports {scan_in[17] scan_in[18] scan_in[19]}]
set hclk_scan_out [get_ports {scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$hclk_outside -max $hclk_half $hclk_scan_in
set_input_delay {*}$hclk_outside -min 0.0 $hclk_scan_in
set_output_delay {*}$hclk_outside -max $hclk_half $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0.0 $hclk_scan_out

# Power control and pixel reset
# prst_n is asserted asynchronously and released through the reset synchronizer, and pwr_iso_en and
# pwr_sw_rst_n come from the power controller on no clock. Each reaches only synchronizers, or in test
# mode the reset pins directly, so its wire is bounded to one pclk period of the grade and hold does not
# apply. Isolation, the partition reset and clock enable and the table logic take prst_n through the copy
# synchronized on both edges, so its asynchronous assertion never reaches a table pin register.
set async_inputs [get_ports {prst_n pwr_iso_en pwr_sw_rst_n}]
set_max_delay 8.695 -ignore_clock_latency -from $async_inputs
# Asynchronous inputs: no hold relation to any clock.
set_false_path -hold -from $async_inputs
# pwr_sw_idle is registered and read by the power controller through its own synchronizer, so only its
# wire is bounded, to one pclk period.
set_max_delay 8.695 -ignore_clock_latency -to [get_ports pwr_sw_idle]
# pwr_sw_idle: the power controller samples it asynchronously, so no hold relation exists.
set_false_path -hold -to [get_ports pwr_sw_idle]

# Clock edges of 0.5 ns at most at every clock pin, as the specification derives under Floorplan and
# clocking
set_max_transition 0.5 -clock_path [all_clocks]
