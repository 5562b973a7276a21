# Clock gates at the middle of their registers
#
# Sourced by the clock tree stage ahead of the tree. The tree builder starts a gated branch at its gate, so a
# gate left where global placement put it, beside its enable register, drags the whole branch after it.
# Each gate goes to the centre of its sinks, and its enable, which comes from a register a cycle ahead, takes
# the longer wire instead.

set block [ord::get_db_block]
set moved 0
set total 0.0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }

    # Centre of the cells that the gated clock reaches
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
    if {$sinks == 0} {
        continue
    }

    # Move the gate there; legal placement follows
    set box [$inst getBBox]
    set x [expr {int($sum_x / $sinks - [$box getDX] / 2.0)}]
    set y [expr {int($sum_y / $sinks - [$box getDY] / 2.0)}]
    set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double([$block getDbUnitsPerMicron])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    set total [expr {$total + $distance}]
    puts [format "clock_gates: %s to the centre of %d sinks, %.1f um" [$inst getName] $sinks $distance]
}
puts [format "clock_gates: %d gates moved, %.1f um in all" $moved $total]

# Legal places for the moved gates
detailed_placement
check_placement -verbose
