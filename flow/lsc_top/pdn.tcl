# lsc_top power grid

# Supplies: VDD for the L and the tables, VDD_SW for the partition, one VSS for both
set supply_nets {VDD VDD_SW VSS}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_sw$} -pin_pattern {^VDD_SW$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# TopMetal2: 10 um straps at a 60 um pitch, VDD or VDD_SW 30 um from VSS, so 20 um apart. The L's
# straps are offset to the partition's, so the VSS straps of both meet end to end at its east edge.
set strap_offset 10.0
set core_offset [expr {fmod([lindex $partition_box 1] - $core_lly + $strap_offset, 60.0)}]

# Grid of the L: Metal1 rails, TopMetal1 and TopMetal2 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 15.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 20.0 -pitch 60.0 -offset $core_offset -nets {VDD VSS} -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Tables: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name tables -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid tables -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

# Partition: VDD_SW and VSS straps on TopMetal2, joined to its TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells {lsc_sw} -grid_over_boundary -halo {4.8 4.8 4.8 4.8}
add_pdn_stripe -grid partition -layer TopMetal2 -width 10.0 -spacing 20.0 -pitch 60.0 -offset $strap_offset -nets {VDD_SW VSS}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# TopMetal2 boxes of one net, as {x1 y1 x2 y2 swire}
proc top_straps {net_name} {
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] eq $layer && ![$sbox isVia]} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $swire]
            }
        }
    }
    return $boxes
}

# Join the partition's VSS straps to the L's across the halo, and run the partition's straps out to the west edge
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set partition_east [expr {round([lindex $partition_box 2] * $dbu)}]
set partition_west [expr {round([lindex $partition_box 0] * $dbu)}]
set joined 0
foreach net_name {VDD_SW VSS} {
    foreach inner [top_straps $net_name] {
        lassign $inner x1 y1 x2 y2 swire
        if {$x2 > $partition_east || $x1 < $partition_west} {
            continue
        }
        odb::dbSBox_create $swire $tm2 0 $y1 $x1 $y2 STRIPE
        if {$net_name ne "VSS"} {
            continue
        }
        foreach outer [top_straps VSS] {
            lassign $outer east_x1 east_y1 east_x2 east_y2
            if {$east_y1 == $y1 && $east_y2 == $y2 && $east_x1 > $x2} {
                odb::dbSBox_create $swire $tm2 $x2 $y1 $east_x1 $y2 STRIPE
                incr joined
            }
        }
    }
}
puts "pdn: $joined partition VSS straps joined to the L"
if {!$joined} {
    error "pdn: the partition's ground is not joined to the L's"
}

# Supply taps on TopMetal2, each a pin of its net on one of its straps
proc add_tap {net_name x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set net [$block findNet $net_name]
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
}

# Straps of a net that reach one die edge, from south to north
proc edge_straps {net_name edge} {
    set die [[ord::get_db_block] getDieArea]
    set found {}
    foreach strap [top_straps $net_name] {
        lassign $strap x1 y1 x2 y2
        if {($edge eq "west" && $x1 == [$die xMin]) || ($edge eq "east" && $x2 == [$die xMax])} {
            lappend found [list $x1 $y1 $x2 $y2]
        }
    }
    lsort -integer -index 1 $found
}

# Pick count straps spread evenly over a list
proc spread {straps count} {
    set picked {}
    set total [llength $straps]
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $straps [expr {int(($i + 0.5) * $total / $count)}]]
    }
    return $picked
}

# Only the taps feed the grid: drop the pins that pdngen puts where straps reach the die edge
foreach net_name $supply_nets {
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

set die [$block getDieArea]
set tap [expr {round(10.0 * $dbu)}]

# VDD: three on the east edge, two on the southmost VDD strap
foreach strap [spread [edge_straps VDD east] 3] {
    lassign $strap x1 y1 x2 y2
    add_tap VDD [expr {$x2 - $tap}] $y1 $x2 $y2
}
lassign [lindex [edge_straps VDD west] 0] x1 y1 x2 y2
foreach share {0.3 0.7} {
    set x [expr {round([$die xMax] * $share)}]
    add_tap VDD $x $y1 [expr {$x + $tap}] $y2
}

# VDD_SW: three on the west edge, two on the northmost VDD_SW strap
set partition_straps [edge_straps VDD_SW west]
foreach strap [spread $partition_straps 3] {
    lassign $strap x1 y1 x2 y2
    add_tap VDD_SW $x1 $y1 [expr {$x1 + $tap}] $y2
}
lassign [lindex $partition_straps end] x1 y1 x2 y2
foreach share {0.3 0.6} {
    set x [expr {round([$die xMax] * $share)}]
    add_tap VDD_SW $x $y1 [expr {$x + $tap}] $y2
}

# VSS: two each on the west and east edges, one on the southmost strap and one on the northmost
foreach edge {west east} {
    foreach strap [spread [edge_straps VSS $edge] 2] {
        lassign $strap x1 y1 x2 y2
        if {$edge eq "west"} {
            add_tap VSS $x1 $y1 [expr {$x1 + $tap}] $y2
        } else {
            add_tap VSS [expr {$x2 - $tap}] $y1 $x2 $y2
        }
    }
}
set ground_straps [edge_straps VSS west]
foreach strap [list [lindex $ground_straps 0] [lindex $ground_straps end]] {
    lassign $strap x1 y1 x2 y2
    set x [expr {round([$die xMax] * 0.5)}]
    add_tap VSS $x $y1 [expr {$x + $tap}] $y2
}
puts "pdn: supply taps VDD [llength [[$block findBTerm VDD] getBPins]], VDD_SW [llength [[$block findBTerm VDD_SW] getBPins]], VSS [llength [[$block findBTerm VSS] getBPins]]"
