# Spare sets

set ::env(ODB_FILE) $::env(START_ODB)
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set design $::env(DESIGN_NAME)
set core [$block getCoreArea]

# Take out the fill, which goes back after routing
remove_fillers

# Cells of a set, widest first, and the tie net of each cell's inputs. NAND-type inputs are tied high,
# all others low. The flop's clock, data, scan input and scan enable are tied low with its reset, which
# holds its output at a known 0.
proc set_cells {index} {
    set third [expr {$index % 2 ? {nor3 sg13g2_nor3_1 lo} : {nand3 sg13g2_nand3_1 hi}}]
    return [list {flop sg13g2_sdfrbp_1 lo} {mux2 sg13g2_mux2_1 lo} {xor2 sg13g2_xor2_1 lo} {buf sg13g2_buf_4 lo} \
        $third {a21oi sg13g2_a21oi_1 hi} {o21ai sg13g2_o21ai_1 lo} {inv_0 sg13g2_inv_2 lo} {inv_1 sg13g2_inv_2 lo} \
        {nand2_0 sg13g2_nand2_1 hi} {nand2_1 sg13g2_nand2_1 hi} {nor2_0 sg13g2_nor2_1 lo} {nor2_1 sg13g2_nor2_1 lo} \
        {tielo sg13g2_tielo -} {tiehi sg13g2_tiehi -}]
}

# Part of a set, for bands with few free sites: the ties first, then the gates most fixes use
proc part_cells {index} {
    return [list {tielo sg13g2_tielo -} {tiehi sg13g2_tiehi -} {nand2_0 sg13g2_nand2_1 hi} {nor2_0 sg13g2_nor2_1 lo} \
        {inv_0 sg13g2_inv_2 lo} {a21oi sg13g2_a21oi_1 hi} {o21ai sg13g2_o21ai_1 lo} {mux2 sg13g2_mux2_1 lo} \
        {flop sg13g2_sdfrbp_1 lo}]
}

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

# Grid of this level: spare_sets, a list of {x y} in um, spare_parts, a list of {x y window_y} for bands
# with few free sites, and the search window
source flow/spares/$design.tcl

# Free sites: the gaps between placed cells in every row segment
set segments {}
set row_index {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set site [$row getSite]
    set width [$site getWidth]
    set x_start [lindex $origin 0]
    set x_end [expr {$x_start + [$row getSiteCount] * $width}]
    set y [lindex $origin 1]
    set segment [dict create row $row y $y height [$site getHeight] site $width orient [$row getOrient] \
        start $x_start end $x_end used {}]
    dict lappend row_index $y [llength $segments]
    lappend segments $segment
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set rows_hit {}
    if {[[$inst getMaster] isBlock]} {
        dict for {y indices} $row_index {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                lappend rows_hit {*}$indices
            }
        }
    } elseif {[dict exists $row_index [$box yMin]]} {
        set rows_hit [dict get $row_index [$box yMin]]
    }
    foreach index $rows_hit {
        set segment [lindex $segments $index]
        if {[$box xMax] > [dict get $segment start] && [$box xMin] < [dict get $segment end]} {
            dict lappend segment used [list [$box xMin] [$box xMax]]
            lset segments $index $segment
        }
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    dict for {y indices} $row_index {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            foreach index $indices {
                set segment [lindex $segments $index]
                dict lappend segment used [list [$box xMin] [$box xMax]]
                lset segments $index $segment
            }
        }
    }
}
set free_sites 0
for {set index 0} {$index < [llength $segments]} {incr index} {
    set segment [lindex $segments $index]
    set site [dict get $segment site]
    set gaps {}
    set cursor [dict get $segment start]
    foreach span [lsort -integer -index 0 [dict get $segment used]] {
        lassign $span low high
        if {$low > $cursor} {
            lappend gaps [list $cursor $low]
        }
        set cursor [expr {max($cursor, $high)}]
    }
    if {$cursor < [dict get $segment end]} {
        lappend gaps [list $cursor [dict get $segment end]]
    }
    dict set segment gaps $gaps
    lset segments $index $segment
    foreach gap $gaps {
        incr free_sites [expr {([lindex $gap 1] - [lindex $gap 0]) / $site}]
    }
}
puts "spares: $design, [llength $segments] row segments, $free_sites free sites"

# Put one cell into the free site nearest a point, within the window; returns the instance or ""
proc place_near {name master_name x y window_x window_y} {
    global block db dbu segments
    set master [$db findMaster $master_name]
    set width [$master getWidth]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]
    set reach_x [expr {round($window_x * $dbu)}]
    set reach_y [expr {round($window_y * $dbu)}]
    set best ""
    for {set index 0} {$index < [llength $segments]} {incr index} {
        set segment [lindex $segments $index]
        set centre_y [expr {[dict get $segment y] + [dict get $segment height] / 2}]
        set offset_y [expr {abs($centre_y - $target_y)}]
        if {$offset_y > $reach_y} {
            continue
        }
        set site [dict get $segment site]
        set gap_index 0
        foreach gap [dict get $segment gaps] {
            lassign $gap low high
            if {$high - $low >= $width} {
                set left [expr {$target_x - $width / 2}]
                set left [expr {min(max($left, $low), $high - $width)}]
                set left [expr {$low + (($left - $low) / $site) * $site}]
                set offset_x [expr {abs($left + $width / 2 - $target_x)}]
                set cost [expr {$offset_x + $offset_y}]
                if {$offset_x <= $reach_x && ($best eq "" || $cost < [lindex $best 0])} {
                    set best [list $cost $index $gap_index $left]
                }
            }
            incr gap_index
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best cost index gap_index left
    set segment [lindex $segments $index]
    set gaps [dict get $segment gaps]
    lassign [lindex $gaps $gap_index] low high
    set split {}
    if {$left > $low} {
        lappend split [list $low $left]
    }
    if {$left + $width < $high} {
        lappend split [list [expr {$left + $width}] $high]
    }
    dict set segment gaps [lreplace $gaps $gap_index $gap_index {*}$split]
    lset segments $index $segment
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $segment orient]
    $inst setLocation $left [dict get $segment y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Place each set around its grid point, and each part where its band has room
set placed_sets 0
set placed_cells 0
set index 0
foreach kind {set part} points [list $spare_sets $spare_parts] {
    foreach point $points {
        lassign $point x y window_y
        set prefix [format "spare_%02d" $index]
        set cells [expr {$kind eq "set" ? [set_cells $index] : [part_cells $index]}]
        if {$kind eq "set"} {
            set window_y $set_window_y
        }
        set names {}
        foreach cell $cells {
            lassign $cell suffix master tie
            set inst [place_near ${prefix}_$suffix $master $x $y $window_x $window_y]
            if {$inst eq ""} {
                if {$kind eq "set"} {
                    error "spares: no free site for ${prefix}_$suffix within the window of ($x, $y)"
                }
                if {[llength $names] < 3} {
                    foreach name $names {
                        odb::dbInst_destroy [$block findInst $name]
                    }
                    set names {}
                }
                break
            }
            lappend names [$inst getName]
        }
        if {[llength $names] == 0} {
            puts [format "spares: no room for a part at (%.1f, %.1f)" $x $y]
            continue
        }
        set xs {}
        set ys {}
        foreach name $names {
            set box [[$block findInst $name] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        puts [format "spares: %s %s of %d cells at (%.1f, %.1f), spread %.1f x %.1f um" $prefix $kind [llength $names] $x $y \
            [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}] \
            [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]]
        incr placed_sets
        incr placed_cells [llength $names]
        incr index
    }
}
puts "spares: $design, $placed_sets sets and parts, $placed_cells cells"

# Supplies of the new cells, then a legality check with every start cell where it was
global_connect
check_placement -verbose

# Save
write_db $::env(RESULTS_DIR)/5_1_spares.odb
puts "spares: $design placed"
