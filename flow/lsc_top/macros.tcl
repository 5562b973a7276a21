# lsc_top macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Find the instances of one master, in name order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}

proc width_of {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set partition [lindex [macros_of lsc_sw] 0]
set tables [macros_of RM_IHPSG13_1P_1024x16_c2_bm_bist]
if {$partition eq "" || [llength $tables] != 6} {
    error "macros: expected the partition and 6 tables"
}

# Span of the partition's pins that match one pattern, in the top's coordinates, once it is placed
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
    if {$low > $high} {
        error "macros: the partition has no pin that matches $pattern"
    }
    list $low $high
}

# Partition at the northwest, flush with the west core edge, below a channel of at least 25 um for the
# north pins
set north_channel 25.0
set partition_y [expr {$core_lly + floor(($core_ury - $north_channel - [height_of $partition] - $core_lly) / $row_height) * $row_height}]
place_macro -macro_name [$partition getName] -location [list $core_llx $partition_y] -orientation R0
set partition_box [list $core_llx $partition_y [expr {$core_llx + [width_of $partition]}] [expr {$partition_y + [height_of $partition]}]]

# Tables in the south strip, mirrored so their pins face the partition: degamma west, PWM east, centred
# under the partition's lookup pins. The u_dg tables sort ahead of the u_pwm ones.
lassign [partition_span dg_*] dg_low dg_high
lassign [partition_span pwm_*] pwm_low pwm_high
set lookup_x [expr {(min($dg_low, $pwm_low) + max($dg_high, $pwm_high)) / 2}]
set table_gap 9.6
set table_width [width_of [lindex $tables 0]]
set row_width [expr {6 * $table_width + 5 * $table_gap}]
set x [expr {$core_llx + round(($lookup_x - $row_width / 2 - $core_llx) / $site_width) * $site_width}]
set tables_west $x
foreach inst $tables {
    place_macro -macro_name [$inst getName] -location [list $x $core_lly] -orientation MX
    set x [expr {$x + $table_width + $table_gap}]
}
set tables_east [expr {$x - $table_gap}]
set tables_top [expr {$core_lly + [height_of [lindex $tables 0]]}]
if {$tables_west < $core_llx || $tables_east > $core_urx} {
    error "macros: the tables, centred at $lookup_x um, do not fit in the core"
}

# Keep-outs: 4.8 um beside each macro, which empties the gaps between tables, and 10.08 um above and below
cut_rows -halo_width_x 4.8 -halo_width_y 10.08

# The rows of the north channel above the partition's keep-out stay, for the diodes and buffers of the
# partition's north pins: a diode that stands further away joins its net only on an upper layer, so it
# protects nothing below.
puts [format "macros: partition at %s, tables from %.2f to %.2f under the lookup pins at %.2f, %.2f um between tables and partition" \
    $partition_box $tables_west $tables_east $lookup_x [expr {$partition_y - $tables_top}]]
