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

# One part of a set in each gap of a north row of SRAMs, where a level's settings ask for it, since the
# grid's points there fall on the SRAMs and the gaps' pin buffers lie far from any set
if {[info exists ::env(SPARE_NORTH_GAPS)]} {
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
