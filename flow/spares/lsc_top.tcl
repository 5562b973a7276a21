# lsc_top spare grid

# Boxes of the L: the east leg beside the partition, and the south strip below it with the table row
lassign [lsearch -index 0 -inline [macro_boxes] u_sw] name partition_llx partition_lly partition_urx partition_ury
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set table_llx $core_urx
set table_urx $core_llx
set table_ury $core_lly
foreach box [macro_boxes] {
    lassign $box name llx lly urx ury
    if {[string match u_tables.* $name]} {
        set table_llx [expr {min($table_llx, $llx)}]
        set table_urx [expr {max($table_urx, $urx)}]
        set table_ury [expr {max($table_ury, $ury)}]
    }
}

# Two columns of eight sets in the east leg, or as many rows as keep the pitch near 189 um on a taller core
# (SPARE_EAST_ROWS), and two sets at each end of the table row
set east_rows [expr {[info exists ::env(SPARE_EAST_ROWS)] ? $::env(SPARE_EAST_ROWS) : 8}]
set spare_sets [grid_points $partition_urx $core_lly $core_urx $core_ury 2 $east_rows]
lappend spare_sets {*}[grid_points $core_llx $core_lly $table_llx $partition_lly 1 2]
lappend spare_sets {*}[grid_points $table_urx $core_lly $partition_urx $partition_lly 1 2]

# Parts of sets where sites are free: every 165 um in the channel between the tables and the partition,
# and every 330 um in the strip above the partition, each kept inside its band
set spare_parts {}
set channel_window [expr {($partition_lly - $table_ury) / 2 - 4}]
set parts [expr {int(($table_urx - $table_llx) / 165.0)}]
foreach point [grid_points $table_llx $table_ury $table_urx $partition_lly $parts 1] {
    lappend spare_parts [list {*}$point $channel_window]
}
set north_window [expr {($core_ury - $partition_ury) / 2 - 2}]
set parts [expr {int(($partition_urx - $core_llx) / 330.0)}]
foreach point [grid_points $core_llx $partition_ury $partition_urx $core_ury $parts 1] {
    lappend spare_parts [list {*}$point $north_window]
}

# Search window around a point
set window_x 40
set set_window_y 20
