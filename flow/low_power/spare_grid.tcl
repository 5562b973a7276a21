# Spare grid of release 1.3, as boxes to keep free

# Centres of an even grid of columns x rows over a box, in um
proc grid_points {llx lly urx ury columns rows} {
    set points {}
    set pitch_x [expr {($urx - $llx) / $columns}]
    set pitch_y [expr {($ury - $lly) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$llx + ($column + 0.5) * $pitch_x}] [expr {$lly + ($row + 0.5) * $pitch_y}]]
        }
    }
    return $points
}

# Macro boxes in um
proc macro_boxes {} {
    set boxes {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    return $boxes
}

# Boxes in database units around each set and part of the level's spare grid, four rows for a set and two
# for a part, clipped to the core
proc spare_room_boxes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
    source flow/spares/[$block getName].tcl
    set boxes {}
    foreach kind {set part} points [list $spare_sets $spare_parts] {
        set half_x [expr {$kind eq "set" ? 12.0 : 8.0}]
        set half_y [expr {($kind eq "set" ? 2.0 : 1.0) * $row_height}]
        foreach point $points {
            lassign $point x y
            lappend boxes [list \
                [expr {max([$core xMin], round(($x - $half_x) * $dbu))}] [expr {max([$core yMin], round(($y - $half_y) * $dbu))}] \
                [expr {min([$core xMax], round(($x + $half_x) * $dbu))}] [expr {min([$core yMax], round(($y + $half_y) * $dbu))}]]
        }
    }
    return $boxes
}
