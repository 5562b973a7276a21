# SRAM clocks no later than their read-data registers (release 1.2)
#
# Sourced by the clock tree stage right after the tree is built, before timing repair. At the grade a
# read leaves 0.46 to 0.78 ns for the wire, the data register's setup and any clock difference, and the
# tree builder balances a macro's clock pins with the registers, which left release 1.1's tables 0.08 to
# 0.12 ns late at one derate. Each macro clock pin that arrives later than MARGIN before the earliest of its
# data registers is sped up in rounds: its leaf buffer is first sized up, to sg13g2_buf_8 at most, and
# then moved up the tree onto the net that drives its present parent, if that net has room under the
# fanout limit of 8. The routed clock comes out 0.02 to 0.03 ns later against its registers than this
# estimate, hence the margin. A move can leave a macro far ahead, which makes it the earliest sink and
# widens the tree's skew, so its buffers are then sized back down while the macro stays MARGIN ahead. The
# difference at each macro is reported before and after.

namespace eval macro_clocks {
    variable rounds 4
    variable margin 0.03
    variable fanout_limit 8
    variable sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
}

# Arrival of the rising clock edge at a pin, latest
proc macro_clocks::arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# The macro's clock pins on a clock net, and its data registers' clock pins
proc macro_clocks::clock_pins {macro} {
    set pins {}
    foreach pin [get_pins -quiet [get_full_name $macro]/*CLK] {
        if {[sta::is_clock $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc macro_clocks::register_clock_pins {macro} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name $macro]]
    # Follow each read-data net through any buffers to the registers it reaches
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match *DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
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
            set cell [$load getInst]
            set clock_pin [$cell findITerm CLK]
            if {$clock_pin ne "NULL"} {
                lappend pins [get_pins [$cell getName]/CLK]
            } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                foreach out [$cell getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $pins
}

# Number of loads on a net
proc macro_clocks::loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The buffer that drives a net, or NULL
proc macro_clocks::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc macro_clocks::input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Move the buffer that drives one macro clock pin one level up the tree; returns 1 if it moved
proc macro_clocks::raise {pin} {
    variable fanout_limit
    set block [ord::get_db_block]
    set iterm [$block findITerm [get_full_name $pin]]
    set leaf_net [$iterm getNet]
    set leaf_buffer [driver $leaf_net]
    if {$leaf_buffer eq "NULL" || [[$leaf_buffer getMaster] isBlock]} {
        return 0
    }
    set leaf_input [input_iterm $leaf_buffer]
    set parent_net [$leaf_input getNet]
    set parent_buffer [driver $parent_net]
    if {$parent_buffer eq "NULL"} {
        return 0
    }
    set upper_net [[input_iterm $parent_buffer] getNet]
    if {[loads $upper_net] >= $fanout_limit} {
        puts "macro_clocks: [get_full_name $pin]: [$upper_net getName] is full, [$leaf_buffer getName] stays"
        return 0
    }
    $leaf_input disconnect
    $leaf_input connect $upper_net
    puts "macro_clocks: [$leaf_buffer getName] moved from [$parent_net getName] to [$upper_net getName]"
    return 1
}

proc macro_clocks::report {label} {
    set rows {}
    foreach cell [get_cells -hierarchical *] {
        if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
            continue
        }
        set macro_pins [clock_pins $cell]
        set register_pins [register_clock_pins $cell]
        if {![llength $macro_pins] || ![llength $register_pins]} {
            continue
        }
        set macro_late [tcl::mathfunc::max {*}[lmap pin $macro_pins {arrival $pin}]]
        set register_early [tcl::mathfunc::min {*}[lmap pin $register_pins {arrival $pin}]]
        lappend rows [list $cell $macro_pins $macro_late $register_early]
        puts [format "macro_clocks: %s %s: macro clock %.3f ns, earliest of %d data registers %.3f ns, macro minus register %+.3f ns" \
            $label [get_full_name $cell] $macro_late [llength $register_pins] $register_early \
            [expr {$macro_late - $register_early}]]
    }
    return $rows
}

# Size a buffer down by one step; returns 1 if it changed
proc macro_clocks::size_down {buffer} {
    variable sizes
    set index [lsearch -exact $sizes [[$buffer getMaster] getName]]
    if {$index <= 0} {
        return 0
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index - 1}]]]
    return 1
}

# Macro minus register of one macro, at the present estimate
proc macro_clocks::difference {cell} {
    set macro_late [tcl::mathfunc::max {*}[lmap pin [clock_pins $cell] {arrival $pin}]]
    set register_early [tcl::mathfunc::min {*}[lmap pin [register_clock_pins $cell] {arrival $pin}]]
    return [expr {$macro_late - $register_early}]
}

# Size up the buffer that drives one macro clock pin by one step; returns 1 if it changed
proc macro_clocks::size_up {pin} {
    variable sizes
    set block [ord::get_db_block]
    set buffer [driver [[$block findITerm [get_full_name $pin]] getNet]]
    if {$buffer eq "NULL"} {
        return 0
    }
    set index [lsearch -exact $sizes [[$buffer getMaster] getName]]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return 0
    }
    set bigger [lindex $sizes [expr {$index + 1}]]
    $buffer swapMaster [[ord::get_db] findMaster $bigger]
    puts "macro_clocks: [$buffer getName] sized up to $bigger"
    return 1
}

proc macro_clocks::run {} {
    variable rounds
    variable margin
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    for {set round 0} {$round < $rounds} {incr round} {
        set changed 0
        # A buffer that drives several macros changes once a round
        set buffers {}
        foreach row [report [expr {$round == 0 ? "as built" : "after round $round"}]] {
            lassign $row cell macro_pins macro_late register_early
            foreach pin $macro_pins {
                if {[arrival $pin] <= $register_early - $margin} {
                    continue
                }
                set buffer [driver [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]]
                if {$buffer eq "NULL" || [lsearch -exact $buffers $buffer] >= 0} {
                    continue
                }
                lappend buffers $buffer
                if {[size_up $pin] || [raise $pin]} {
                    incr changed
                }
            }
        }
        if {!$changed} {
            break
        }
        estimate_parasitics -placement
    }

    # Trim macros left well ahead: size their buffers down while they stay MARGIN ahead
    foreach row [report "before trim"] {
        lassign $row cell macro_pins macro_late register_early
        if {$macro_late - $register_early > -$margin - 0.05} {
            continue
        }
        set buffers {}
        foreach pin $macro_pins {
            set buffer [driver [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]]
            if {$buffer ne "NULL" && [lsearch -exact $buffers $buffer] < 0} {
                lappend buffers $buffer
            }
        }
        foreach buffer $buffers {
            while {[size_down $buffer]} {
                estimate_parasitics -placement
                if {[difference $cell] > -$margin} {
                    size_up_buffer $buffer
                    estimate_parasitics -placement
                    break
                }
                puts "macro_clocks: [$buffer getName] sized down to [[$buffer getMaster] getName]"
            }
        }
    }
    report "final"
}

# Size a buffer up by one step, back after a trim went too far
proc macro_clocks::size_up_buffer {buffer} {
    variable sizes
    set index [lsearch -exact $sizes [[$buffer getMaster] getName]]
    $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
}

macro_clocks::run
