# lsc_top pins

# North edge: video in the west and coefficients in the east, each over its partition pins, split midway
# between the two groups
lassign [partition_span vid_*] video_low video_high
lassign [partition_span coef_*] coef_low coef_high
set north_split [expr {($video_high + $coef_low) / 2}]
set_io_pin_constraint -region top:[expr {$video_low - 20}]-[expr {min($video_high + 20, $north_split)}] \
    -pin_names {vid_valid vid_ready vid_data* vid_frame_start vid_line_end}
set_io_pin_constraint -region top:[expr {max($coef_low - 20, $north_split)}]-[expr {$coef_high + 120}] \
    -pin_names {coef_valid coef_ready coef_data* coef_frame_start coef_line_end}

# East edge: serializer, along the east leg
set_io_pin_constraint -region right:[expr {$core_lly + 40}]-[expr {$core_ury - 40}] \
    -pin_names {ser_valid ser_data* ser_line_start ser_subframe_start}

# South edge, west of the tables: AHB, resets and power control beside the pclk corner
place_pin -pin_name pclk -layer Metal2 -location [list [expr {$core_llx + 9.6}] 1.0] -pin_size {0.4 2.0}
set_io_pin_constraint -region bottom:[expr {$core_llx + 20}]-[expr {$tables_west - 10}] \
    -pin_names {hclk ahb_* prst_n pwr_*}

# South edge, east of the tables: scan and BIST
set_io_pin_constraint -region bottom:[expr {$tables_east + 10}]-[expr {$core_urx - 20}] \
    -pin_names {scan_* bist_*}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
