# Repeaters on long clock nets (release 1.2)
#
# Sourced by the clock tree stage after the tree is built. The tree builder leaves the hclk root net, from
# the root buffer in the southwest corner to a leaf buffer 1.8 mm away, unbuffered. Routed, its slew is
# 0.56 ns at the slow corner against the 0.5 ns limit on every clock pin, while the placement estimate
# here reads 0.17 ns, so the estimate can't pick such nets. Slew grows about with the square of the length,
# and the next longest clock net (the pclk root, 1.48 mm) comes to about 0.38 ns, so every clock net whose
# driver lies more than MAX_REACH from one of its sinks gets a buffer halfway to its farthest sink, which
# takes over every load of the net.

namespace eval clock_slew {
    variable max_reach 1600.0
}

proc clock_slew::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_slew::run {} {
    variable max_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            continue
        }

        # Farthest sink
        lassign [center $driver] driver_x driver_y
        set reach 0
        set far_x $driver_x
        set far_y $driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [center [$iterm getInst]] sink_x sink_y
            set distance [expr {abs($sink_x - $driver_x) + abs($sink_y - $driver_y)}]
            if {$distance > $reach} {
                set reach $distance
                set far_x $sink_x
                set far_y $sink_y
            }
        }
        if {$reach <= $max_reach * $dbu} {
            continue
        }

        # Halfway buffer taking every load
        set name "clkrep_[$net getName]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        set buffered [odb::dbNet_create $block "${name}_net"]
        $buffered setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $buffered
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        $buffer setLocation [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]
        $buffer setPlacementStatus PLACED
        incr added
        puts [format "clock_slew: %s reaches %.0f um: %s added halfway" [$net getName] [expr {$reach / double($dbu)}] $name]
    }
    if {$added} {
        global_connect
    }
    puts "clock_slew: $added repeaters on clock nets"
}

clock_slew::run
