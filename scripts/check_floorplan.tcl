# Floorplan and scan check

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}

proc pass {text} {
    puts "ok   $text"
}

# Read the placed level, or the layout that DEF_FILE names
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set def_file $build/$level/3_place.def
if {[info exists ::env(DEF_FILE)] && $::env(DEF_FILE) ne ""} {
    set def_file $::env(DEF_FILE)
}
if {![file readable $def_file]} {
    puts "FAIL $def_file can't be read"
    puts "check_floorplan: $level FAILED, 1 findings"
    exit 1
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $level, $def_file"

# Macros: R0 or MX only
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[$inst getOrient] ni {R0 MX}} {
            fail "macro [$inst getName] has orientation [$inst getOrient]"
        }
    }
}
pass "[llength $macros] macros checked for orientation"

# Keep-outs: the halos of the flow's cut_rows, free of cells
set flow_text [read [open flow/$level/macros.tcl]]
if {![regexp {cut_rows -halo_width_x ([\d.]+) -halo_width_y ([\d.]+)} $flow_text -> halo_x halo_y]} {
    fail "flow/$level/macros.tcl sets no keep-out around the macros"
    set halo_x 0
    set halo_y 0
}
if {$halo_x < 4.8 || $halo_y < 10.0} {
    fail "keep-outs of $halo_x x $halo_y um are under 4.8 x 10 um"
}
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
        [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}] [$inst getName]]
}
set intruders 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2 name
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {!$intruders} {
    pass "keep-outs of $halo_x um beside and $halo_y um above and below every macro are free of cells"
}

# Pin sides by interface: pattern, edge, and the share of the edge it may use
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
if {$level eq "lsc_top"} {
    set sides {
        {vid_*  north 0.0 1.0}
        {coef_* north 0.0 1.0}
        {ser_*  east  0.0 1.0}
        {ahb_*  south 0.0 1.0}
        {pwr_*  south 0.0 1.0}
        {scan_* south 0.0 1.0}
        {bist_* south 0.0 1.0}
        {prst_n south 0.0 1.0}
        {hclk   south 0.0 1.0}
        {pclk   south 0.0 0.05}
    }
} else {
    set sides {
        {*_err_* east  0.0 1.0}
        {vid_*   north 0.0 1.0}
        {coef_*  north 0.0 1.0}
        {pclk    south 0.3 0.7}
        {dg_*    south 0.3 0.7}
        {pwm_*   south 0.3 0.7}
        {cfg_*   east  0.0 1.0}
        {bist_*  east  0.0 1.0}
        {scan_*  east  0.0 1.0}
        {sw_*    east  0.0 1.0}
        {frame_* east  0.0 1.0}
    }
}
set misplaced 0
set checked 0
set video_east -1
set coef_west 1e12
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set rule ""
    foreach side $sides {
        if {[string match [lindex $side 0] $name]} {
            set rule $side
            break
        }
    }
    if {$rule eq ""} {
        fail "pin $name belongs to no interface"
        continue
    }
    lassign $rule pattern edge low high
    foreach pin [$bterm getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
        switch $edge {
            north { set on [expr {[$box yMax] == [$die yMax]}]; set share [expr {double($x) / $die_width}] }
            south { set on [expr {[$box yMin] == [$die yMin]}]; set share [expr {double($x) / $die_width}] }
            east  { set on [expr {[$box xMax] == [$die xMax]}]; set share [expr {double($y) / $die_height}] }
            west  { set on [expr {[$box xMin] == [$die xMin]}]; set share [expr {double($y) / $die_height}] }
        }
        if {!$on || $share < $low || $share > $high} {
            incr misplaced
            if {$misplaced <= 5} {
                fail "pin $name is not on the $edge edge between [expr {$low * 100}]% and [expr {$high * 100}]%"
            }
        }
        if {[string match vid_* $name]} {
            set video_east [expr {max($video_east, [$box xMax])}]
        } elseif {[string match coef_* $name]} {
            set coef_west [expr {min($coef_west, [$box xMin])}]
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
            fail "pin $name is on $layer, outside Metal1 to Metal5"
        }
        incr checked
    }
}
if {!$misplaced} {
    pass "$checked signal pins on their interface's edge, on Metal2 to Metal5"
}
if {$video_east >= $coef_west} {
    fail "video pins reach [expr {$video_east / $dbu}] um, east of the first coefficient pin at [expr {$coef_west / $dbu}] um"
} elseif {$video_east >= 0} {
    pass "video pins west of the coefficient pins on the north edge"
}

# Routing layers of the flow: signals on Metal1 to Metal5
set settings [read [open flow/settings.mk]]
regexp {MIN_ROUTING_LAYER := (\S+)} $settings -> lowest
regexp {MAX_ROUTING_LAYER := (\S+)} $settings -> highest
if {$lowest ni {Metal1 Metal2} || $highest ne "Metal5"} {
    fail "signals route on $lowest to $highest, not within Metal1 to Metal5"
} else {
    pass "signals route on $lowest to $highest"
}

# Utilization: cells and macros of both levels over the top's core
set area_file $build/lsc_sw/check_floorplan_area.txt
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$level eq "lsc_sw"} {
    set macro_area 0.0
    foreach inst $macros {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set file [open $area_file w]
    puts $file [expr {$cell_area + $macro_area}]
    close $file
    pass [format "partition: %.3f mm2 of cells and %.3f mm2 of macros, %.1f%% of its own core" \
        [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
} else {
    set partition_area [string trim [read [open $area_file]]]
    set top_macro_area 0.0
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "lsc_sw"} {
            set master [$inst getMaster]
            set top_macro_area [expr {$top_macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set used [expr {$cell_area + $top_macro_area + $partition_area}]
    set utilization [expr {100 * $used / $core_area}]
    set text [format "utilization %.1f%% (%.3f mm2 of cells and macros over a core of %.3f mm2)" $utilization [expr {$used / 1e6}] [expr {$core_area / 1e6}]]
    # Hold the placed design a little wider than the final 53 % within half a point, since the clock tree
    # and hold buffers still add about half a point after placement
    if {$utilization < 52.0 || $utilization > 53.5} {
        fail "$text, outside 52.0 to 53.5%"
    } else {
        pass "$text, within 52.0 to 53.5% when placed"
    }
    # Channel between the tables and the partition, for the clamps and lookup registers, and the east leg
    # beside the partition, for the output stage, timing and the ready clamps. Release 1.4's channel of
    # 56.66 um is the least that any release keeps.
    set channel_min 56.66
    if {[info exists ::env(CHANNEL_MIN)]} {
        set channel_min $::env(CHANNEL_MIN)
    }
    set east_leg_min 0.0
    if {[info exists ::env(EAST_LEG_MIN)]} {
        set east_leg_min $::env(EAST_LEG_MIN)
    }
    set partition_box ""
    set tables_top -1e9
    foreach inst $macros {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq "lsc_sw"} {
            set partition_box $box
        } else {
            set tables_top [expr {max($tables_top, [$box yMax] / double($dbu))}]
        }
    }
    if {$partition_box eq "" || $tables_top < 0} {
        fail "the partition or the tables are not placed"
    } else {
        set channel [expr {[$partition_box yMin] / double($dbu) - $tables_top}]
        set east_leg [expr {([$core xMax] - [$partition_box xMax]) / double($dbu)}]
        if {$channel < $channel_min} {
            fail [format "channel of %.2f um between tables and partition, under %.2f um" $channel $channel_min]
        } else {
            pass [format "channel of %.2f um between tables and partition, at least %.2f um" $channel $channel_min]
        }
        if {$east_leg < $east_leg_min} {
            fail [format "east leg of %.2f um beside the partition, under %.2f um" $east_leg $east_leg_min]
        } else {
            pass [format "east leg of %.2f um beside the partition, at least %.2f um" $east_leg $east_leg_min]
        }
    }
    set ratio [expr {double($die_width) / $die_height}]
    if {abs($ratio - 1.6) > 0.01} {
        fail [format "die ratio %.3f, not 1.6" $ratio]
    } else {
        pass [format "die %.0f x %.0f um, ratio %.2f" [expr {$die_width / $dbu}] [expr {$die_height / $dbu}] $ratio]
    }
}

# TopMetal2: lines wider than 5 um keep 5 um from their neighbours where they run side by side for over 50 um
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set lines {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $top_layer} {
                lappend lines [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
            }
        }
    }
}
set close 0
set wide [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]
for {set i 0} {$i < [llength $lines]} {incr i} {
    lassign [lindex $lines $i] ax1 ay1 ax2 ay2 anet
    for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
        lassign [lindex $lines $j] bx1 by1 bx2 by2 bnet
        if {max($ay2 - $ay1, $ax2 - $ax1, $by2 - $by1, $bx2 - $bx1) <= $wide} {
            continue
        }
        set along_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        set along_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
        set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
        set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
        set width_a [expr {min($ax2 - $ax1, $ay2 - $ay1)}]
        set width_b [expr {min($bx2 - $bx1, $by2 - $by1)}]
        if {max($width_a, $width_b) <= $wide} {
            continue
        }
        if {($along_x > $run && $gap_y >= 0 && $gap_y < $wide) || ($along_y > $run && $gap_x >= 0 && $gap_x < $wide)} {
            if {$anet ne $bnet || ($gap_x > 0 || $gap_y > 0)} {
                incr close
                if {$close <= 5} {
                    fail [format "TopMetal2 lines of %s and %s are %.2f um apart over %.0f um" $anet $bnet \
                        [expr {max($gap_x, $gap_y) / double($dbu)}] [expr {max($along_x, $along_y) / double($dbu)}]]
                }
            }
        }
    }
}
if {!$close} {
    pass "[llength $lines] TopMetal2 lines keep 5 um where wider than 5 um and side by side for over 50 um"
}

# Scan chains: from each scan_in through SCD and Q, and the buffers, inverters and delay cells of repair,
# to its scan_out: at most 400 flops of one clock
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                set next [$driver findITerm CLK]
                if {$next eq "NULL"} {
                    set next [$driver findITerm A]
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

set chained {}
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set end ""
    for {set step 0} {$step < 10000} {incr step} {
        set next ""
        set nets [list $net]
        set seen {}
        while {$next eq "" && [llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next [$iterm getInst]
                } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                    set out [[lindex [lmap pin [[$iterm getInst] getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet]
                    if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
                        lappend nets $out
                    }
                }
            }
            # The last flop can also drive a functional output: the chain ends at its own scan_out if
            # that is among the outputs reached
            if {$next eq ""} {
                foreach out [$net getBTerms] {
                    if {[$out getIoType] eq "OUTPUT" && $end ne "scan_out\[$index\]"} {
                        set end [$out getName]
                    }
                }
            }
        }
        if {$next eq ""} {
            break
        }
        incr length
        dict set chained [$next getName] 1
        dict set clocks [clock_root [$next findITerm CLK]] 1
        set net [[$next findITerm Q] getNet]
    }
    if {$length == 0} {
        continue
    }
    incr chains
    set text "chain $index: $length flops on [join [dict keys $clocks] {, }], ends at $end"
    if {$length > 400 || [dict size $clocks] != 1 || $end ne "scan_out\[$index\]"} {
        fail $text
    } else {
        pass $text
    }
}

# Clock pin on a net that a tie-low cell drives
proc clock_tied_low {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach pin [[$iterm getNet] getITerms] {
        if {[[$pin getMTerm] getName] eq "L_LO" && [string match sg13g2_tielo* [[[$pin getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Probe: one spare flop clocked by the chained flop nearest to it, which the count below must catch
if {[info exists ::env(SPARE_CLOCK_PROBE)] && $::env(SPARE_CLOCK_PROBE) eq "1"} {
    set candidates {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]] &&
            ![dict exists $chained [$inst getName]] && [clock_tied_low $inst]} {
            lappend candidates [$inst getName]
        }
    }
    if {![llength $candidates]} {
        fail "probe: no unused spare flop with its clock tied low"
    } else {
        set probe_spare [$block findInst [lindex [lsort $candidates] 0]]
        lassign [$probe_spare getLocation] spare_x spare_y
        set nearest ""
        set nearest_distance 1e18
        foreach name [dict keys $chained] {
            set flop [$block findInst $name]
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$distance < $nearest_distance} {
                set nearest $flop
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            error "probe: no chained flop to take a clock from"
        }
        set clock_net [[$nearest findITerm CLK] getNet]
        set clock_pin [$probe_spare findITerm CLK]
        set tie_net [[$clock_pin getNet] getName]
        $clock_pin disconnect
        $clock_pin connect $clock_net
        puts [format "probe: %s CLK moved from %s to %s, the clock of %s %.1f um away" [$probe_spare getName] $tie_net \
            [$clock_net getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
    }
}

# Scan flops off the chains: unused spares, named spare_* with the clock tied low, stand apart
set spares 0
set unchained {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [dict exists $chained [$inst getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]] && [clock_tied_low $inst]} {
        incr spares
    } else {
        lappend unchained [$inst getName]
    }
}
set text "$chains chains with [dict size $chained] flops, $spares unused spare flops with the clock tied low, [llength $unchained] scan flops on none"
if {$chains == 0 || [llength $unchained]} {
    fail $text
    foreach name [lrange [lsort $unchained] 0 4] {
        puts "     off the chains: $name"
    }
} else {
    pass $text
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "note $plain plain flops off the chains (synchronizers)"

if {[llength $failures]} {
    puts "check_floorplan: $level FAILED, [llength $failures] findings"
    exit 1
}
puts "check_floorplan: $level passed"
