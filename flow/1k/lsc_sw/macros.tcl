# lsc_sw macros of the derivative

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Find the macros of one kind, in name order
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

set line_buffers [macros_of RM_IHPSG13_1P_1024x32_c2_bm_bist]
set coef_banks [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
set error_macro [lindex [macros_of RM_IHPSG13_2P_1024x32_c2_bm_bist] 0]
if {[llength $line_buffers] != 3 || [llength $coef_banks] != 2 || $error_macro eq ""} {
    error "floorplan: expected 3 line buffers, 2 coefficient banks and 1 error macro"
}

# North row, pins south: line buffers 0 to 2 and coefficient bank 0, flush with the west and east core edges.
# A 20 um channel above it carries the video and coefficient pins to the gaps.
set north_channel 20.0
set north_row [list {*}$line_buffers [lindex $coef_banks 0]]
set north_width 0.0
foreach inst $north_row {
    set north_width [expr {$north_width + [width_of $inst]}]
}
set north_gap [expr {floor(($core_urx - $core_llx - $north_width) / ([llength $north_row] - 1) / $site_width) * $site_width}]
set north_top [expr {$core_ury - $north_channel}]
set x $core_llx
set north_bottom $north_top
foreach inst $north_row {
    set y [expr {$core_lly + floor(($north_top - [height_of $inst] - $core_lly) / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set north_bottom [expr {min($north_bottom, $y)}]
    set x [expr {$x + [width_of $inst] + $north_gap}]
}

# South row, pins north: coefficient bank 1 in the west, the error macro in the east
set coef_bank1 [lindex $coef_banks 1]
place_macro -macro_name [$coef_bank1 getName] -location [list $core_llx $core_lly] -orientation MX
set error_x [expr {$core_llx + floor(($core_urx - [width_of $error_macro] - $core_llx) / $site_width) * $site_width}]
place_macro -macro_name [$error_macro getName] -location [list $error_x $core_lly] -orientation MX
set south_top [expr {$core_lly + max([height_of $coef_bank1], [height_of $error_macro])}]
set south_gap [list [expr {$core_llx + [width_of $coef_bank1]}] $error_x]

# Keep-outs: 13.44 um beside each macro, which empties the gaps of the north row, and 20.16 um (over five
# rows) above and below, which empties the north channel and keeps the pin side free for access
cut_rows -halo_width_x 13.44 -halo_width_y 20.16
puts "macros: north row gap $north_gap um, south gap $south_gap"
