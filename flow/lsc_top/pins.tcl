# lsc_top pins

# Span of the partition's pins of one interface, in the top's coordinates
proc partition_span {pattern} {
    set inst [lindex [macros_of lsc_sw] 0]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] origin_x origin_y
    set low 1e9
    set high -1e9
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[string match $pattern [$mterm getName]]} {
            set box [$mterm getBBox]
            set low [expr {min($low, ($origin_x + [$box xMin]) / double($dbu))}]
            set high [expr {max($high, ($origin_x + [$box xMax]) / double($dbu))}]
        }
    }
    list $low $high
}

# North edge: video in the west half and coefficients in the east half, each over its partition pins
lassign [partition_span vid_*] low high
set_io_pin_constraint -region top:[expr {$low - 20}]-[expr {min($high + 20, 1280)}] \
    -pin_names {vid_valid vid_ready vid_data* vid_frame_start vid_line_end}
lassign [partition_span coef_*] low high
set_io_pin_constraint -region top:[expr {max($low - 20, 1280)}]-[expr {$high + 120}] \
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
