# lsc_top diodes at the partition

# The partition's abstract has no antenna values, so a diode stands beside each of its inputs and beside
# each gate that it drives
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set partition [$block findInst u_sw]
set partition_box [$partition getBBox]
set diodes 0

proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}

foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    if {[$iterm isInputSignal]} {
        # Step out of the partition from the pin's edge
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set step [expr {round(8 * $dbu)}]
        if {$y <= [$partition_box yMin] + $step} {
            set y [expr {[$partition_box yMin] - $step}]
        } elseif {$x >= [$partition_box xMax] - $step} {
            set x [expr {[$partition_box xMax] + $step}]
        } else {
            # North pins: beyond the keep-out, in the channel's first row
            set y [expr {[$partition_box yMax] + round(12 * $dbu)}]
        }
        add_diode $net $x $y
    } else {
        foreach load [$net getITerms] {
            if {[$load getInst] ne $partition && [$load isInputSignal]} {
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
global_connect
detailed_placement
check_placement
puts "diodes: $diodes at the partition's pins and loads"
