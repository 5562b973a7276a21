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

# Parts of sets every SPARE_NORTH_PITCH um in the strip between a north row of SRAMs and the core's north
# edge, where a level's settings give it, since no grid point there clears the SRAMs
if {[info exists ::env(SPARE_NORTH_PITCH)]} {
    set north_row_top [lindex $core_box 1]
    foreach box [macro_boxes] {
        lassign $box name llx lly urx ury
        if {$ury > [lindex $core_box 3] - 100} {
            set north_row_top [expr {max($north_row_top, $ury)}]
        }
    }
    set north_window [expr {([lindex $core_box 3] - $north_row_top) / 2 - 2}]
    set parts [expr {int(([lindex $core_box 2] - [lindex $core_box 0]) / $::env(SPARE_NORTH_PITCH))}]
    foreach point [grid_points [lindex $core_box 0] $north_row_top [lindex $core_box 2] [lindex $core_box 3] $parts 1] {
        lappend spare_parts [list {*}$point $north_window]
    }

    # One more part in each gap of the north row, whose pin buffers lie far from any grid point
    set north_row {}
    foreach box [macro_boxes] {
        if {[lindex $box 4] > [lindex $core_box 3] - 100} {
            lappend north_row $box
        }
    }
    set north_row [lsort -real -index 1 $north_row]
    for {set i 1} {$i < [llength $north_row]} {incr i} {
        lassign [lindex $north_row [expr {$i - 1}]] name llx lly west_edge ury
        lassign [lindex $north_row $i] name east_edge lly urx ury
        if {$east_edge - $west_edge > 10} {
            lappend spare_parts [list [expr {($west_edge + $east_edge) / 2}] [expr {($lly + $ury) / 2}] [expr {($ury - $lly) / 2 - 2}]]
        }
    }
}

# Search window around a point
set window_x 40
set set_window_y 20
