# lsc_sw spare grid

# 13 x 6 sets over release 1.2's core, a pitch of 162 x 180 um, so every cell has a set within about
# 120 um; a larger core keeps the pitch with more columns and rows (SPARE_COLUMNS, SPARE_ROWS). A point on
# an SRAM or within 10 um of one has no set.
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
set spare_sets {}
set columns [expr {[info exists ::env(SPARE_COLUMNS)] ? $::env(SPARE_COLUMNS) : 13}]
set rows [expr {[info exists ::env(SPARE_ROWS)] ? $::env(SPARE_ROWS) : 6}]
foreach point [grid_points {*}$core_box $columns $rows] {
    lassign $point x y
    set clear 1
    foreach box [macro_boxes] {
        lassign $box name llx lly urx ury
        if {$x > $llx - 10 && $x < $urx + 10 && $y > $lly - 10 && $y < $ury + 10} {
            set clear 0
        }
    }
    if {$clear} {
        lappend spare_sets $point
    }
}
set spare_parts {}

# Search window around a point
set window_x 40
set set_window_y 20
