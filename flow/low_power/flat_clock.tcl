# pclk of both levels drawn together (release 1.4's top)
#
# Sourced by the clock tree stage after the macro clock steps, where the level's settings name it. The flat
# skew of both levels is the latest late arrival less the earliest early one over every pclk sink, so it is
# set by the two ends of both trees, not by either tree's own skew. Three steps work on those ends:
#
# 1. The partition's clock pin is moved later by PARTITION_CLOCK_DELAY at the slow estimate, with a buffer
#    beside the pin. In run rate-1's flat timing the partition's registers came out 0.13 ns ahead of the
#    top's on average. In run balance-1 the buffer moved the pin 0.045 ns later in the flat timing, and its
#    sharper edge sped the partition's own tree by about as much, so the partition's registers kept their
#    mean (2.34 ns); the other two steps brought the top's to them.
# 2. A clock gate whose registers come late is moved one level up the tree (below).
# 3. A top register whose clock arrives more than LATE_SINK_MARGIN after the mean of the top's registers
#    gets its leaf buffer sized up a step, up to sg13g2_buf_8, in up to three rounds. Run rate-1's latest
#    sinks were the 87 registers behind the configuration crossing's clock gate, 0.1 ns after the top's
#    mean; in run balance-1 they are still the latest, 0.09 ns after a mean that came 0.08 ns earlier.
#
# The steps judge the placement estimates at the slow corner, which read the gated branches less late than
# the sign-off's extraction does; the timing repair that follows sees every change.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The hardened partition and its pclk pin
set partition_pin ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
                set partition_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
if {$partition_pin eq ""} {
    error "flat_clock: no clock pin of a partition found"
}

proc pin_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc top_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock pclk] {
        set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
        if {![$master isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# 1. Partition clock delay
set target $::env(PARTITION_CLOCK_DELAY)
set base [pin_arrival $partition_pin]
set sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
for {set stage 0} {$stage < 3} {incr stage} {
    set remaining [expr {$target - ([pin_arrival $partition_pin] - $base)}]
    if {$remaining < 0.03} {
        break
    }
    set before [pin_arrival $partition_pin]
    # Beside the pin, so that the tree's own buffer still drives the wire to it
    lassign [[$block findITerm [get_full_name $partition_pin]] getAvgXY] found x y
    set name partition_clock_delay$stage
    insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $partition_pin -buffer_name $name -net_name ${name}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set buffer NULL
    foreach inst [$block getInsts] {
        if {[string match ${name}* [$inst getName]]} {
            set buffer $inst
        }
    }
    if {$buffer eq "NULL"} {
        error "flat_clock: no buffer $name was inserted ahead of [get_full_name $partition_pin]"
    }
    # The size whose delay comes nearest the remainder
    set best ""
    set best_error 1e9
    foreach size $sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set error [expr {abs([pin_arrival $partition_pin] - $before - $remaining)}]
        if {$error < $best_error} {
            set best $size
            set best_error $error
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    set added [expr {[pin_arrival $partition_pin] - $before}]
    # A stage that overshoots the remainder by half is taken out again
    if {$added > 1.5 * $remaining} {
        remove_buffers [$buffer getName]
        estimate_parasitics -placement
        puts [format "flat_clock: a %s stage would add %.3f ns against %.3f ns left, none kept" $best $added $remaining]
        break
    }
    puts [format "flat_clock: %s (%s) ahead of %s adds %.3f ns" [$buffer getName] $best [get_full_name $partition_pin] $added]
}
puts [format "flat_clock: partition clock pin from %.3f to %.3f ns at the slow estimate, target +%.3f ns" \
    $base [pin_arrival $partition_pin] $target]

# 2. Late gated branches. A clock gate adds a cell and a tree of its own below the level that it hangs on.
#    A gate whose registers arrive on average more than LATE_GATE_MARGIN after the top registers' mean has
#    its clock input moved one level up the tree, onto the net that drives its present parent, if that net
#    has room under the fanout limit. The move is kept where the branch's registers then still arrive no
#    earlier than the earliest SRAM clock of the top, which sets the early end of the flat tree.
set pins [top_register_pins]
set total 0.0
foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
}
set mean [expr {$total / [llength $pins]}]
set macro_early 1e9
foreach macro [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_* [get_property $macro ref_name]]} {
        foreach pin [macro_clocks::clock_pins $macro] {
            set macro_early [expr {min($macro_early, [pin_arrival $pin])}]
        }
    }
}
# Registers behind each clock gate, found by walking the gate's clock tree down to register clock pins
proc branch_pins {gate} {
    set block [ord::get_db_block]
    set nets {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set pins {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] eq "CLK"} {
                if {![[$inst getMaster] isBlock]} {
                    lappend pins [get_pins [$inst getName]/[[$load getMTerm] getName]]
                }
            }
        }
    }
    return $pins
}
proc branch_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [pin_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
        continue
    }
    set clock_in [$gate findITerm CLK]
    if {$clock_in eq "NULL" || [$clock_in getNet] eq "NULL"} {
        continue
    }
    set pins [branch_pins $gate]
    if {![llength $pins]} {
        continue
    }
    set before [branch_mean $pins]
    if {$before <= $mean + $::env(LATE_GATE_MARGIN)} {
        continue
    }
    set net [$clock_in getNet]
    set parent [macro_clocks::driver $net]
    if {$parent eq "NULL" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} {
        continue
    }
    set upper [[macro_clocks::input_iterm $parent] getNet]
    if {[macro_clocks::loads $upper] >= $macro_clocks::fanout_limit} {
        puts "flat_clock: gate [$gate getName]: [$upper getName] is full, the gate stays"
        continue
    }
    $clock_in disconnect
    $clock_in connect $upper
    estimate_parasitics -placement
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins {pin_arrival $pin}]]
    if {$earliest < $macro_early} {
        $clock_in disconnect
        $clock_in connect $net
        estimate_parasitics -placement
        puts [format "flat_clock: gate %s stays on %s: moved up, its registers would start at %.3f ns, before the earliest SRAM clock at %.3f ns" \
            [$gate getName] [$net getName] $earliest $macro_early]
        continue
    }
    puts [format "flat_clock: gate %s (%d registers) moved from %s to %s, their mean from %.3f to %.3f ns against the top's %.3f ns" \
        [$gate getName] [llength $pins] [$net getName] [$upper getName] $before [branch_mean $pins] $mean]
}

# 3. Late top registers
set grow {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
for {set round 1} {$round <= 3} {incr round} {
    set pins [top_register_pins]
    set arrivals [lmap pin $pins {pin_arrival $pin}]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    set leaves [dict create]
    foreach pin $pins arrival $arrivals {
        if {$arrival > $mean + $::env(LATE_SINK_MARGIN)} {
            set driver [macro_clocks::driver [[$block findITerm [get_full_name $pin]] getNet]]
            if {$driver ne "NULL"} {
                dict set leaves [$driver getName] $driver
            }
        }
    }
    set grown 0
    dict for {name driver} $leaves {
        set index [lsearch -exact $grow [[$driver getMaster] getName]]
        if {$index >= 0 && $index < [llength $grow] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $grow [expr {$index + 1}]]]
            incr grown
        }
    }
    estimate_parasitics -placement
    puts [format "flat_clock: round %d, top registers' mean %.3f ns, %d leaves over %.3f ns, %d sized up" $round $mean \
        [dict size $leaves] [expr {$mean + $::env(LATE_SINK_MARGIN)}] $grown]
    if {!$grown} {
        break
    }
}
set arrivals [lmap pin [top_register_pins] {pin_arrival $pin}]
puts [format "flat_clock: top registers from %.3f to %.3f ns at the slow estimate" [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
