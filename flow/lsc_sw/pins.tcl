# lsc_sw pins

# North edge: video over the line buffers' gaps, coefficients toward bank 0
set video_end [expr {$core_llx + 3 * [width_of [lindex $line_buffers 0]] + 2 * $north_gap}]
set_io_pin_constraint -region top:[expr {$core_llx + 200}]-[expr {$video_end - 200}] \
    -pin_names {vid_valid vid_ready vid_data* vid_frame_start vid_line_end}
set_io_pin_constraint -region top:[expr {$video_end - 120}]-[expr {$video_end + $north_gap + 240}] \
    -pin_names {coef_valid coef_ready coef_data* coef_frame_start coef_line_end}

# South gap: clock in the middle, table lookups around it
lassign $south_gap gap_west gap_east
set gap_middle [expr {round(($gap_west + $gap_east) / 2 / $site_width) * $site_width}]
place_pin -pin_name pclk -layer Metal2 -location [list $gap_middle 1.0] -pin_size {0.4 2.0}
set_io_pin_constraint -region bottom:[expr {$gap_west + 40}]-[expr {$gap_east - 40}] \
    -pin_names {dg_valid dg_addr_* dg_rdata_* pwm_valid pwm_addr_* pwm_line_start pwm_frame_start}

# East edge between the macro rows: control, status, BIST and scan, toward the top's east leg
set_io_pin_constraint -region right:[expr {$south_top + 30}]-[expr {$north_bottom - 30}] \
    -pin_names {sw_rst_n cfg_* frame_index* src_err_event coef_err_event sw_idle bist_* scan_*}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
