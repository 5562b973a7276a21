# Flow checks

# Read an SDC file and stop on any name that matches nothing
proc read_sdc_strict {file} {
    utl::teeStringBegin
    read_sdc $file
    set text [utl::teeStringEnd]
    set misses [regexp -all -line {^\[WARNING STA-\d+\].*not found} $text]
    if {$misses} {
        error "check: $file names $misses objects that match nothing"
    }
    puts "check: $file read, every name matched"
}

# Stop on unconstrained endpoints, unclocked registers and ports without a delay. A port or endpoint
# that only set_max_delay times (an asynchronous input) counts as constrained, as in sign-off.
proc check_constrained {} {
    utl::redirectStringBegin
    check_setup -verbose
    set text [utl::redirectStringEnd]
    set open {}
    set kind ""
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[string match "*missing set_input_delay*" $kind]} {
            set paths [list -from [get_ports $name]]
        } elseif {[string match "*missing set_output_delay*" $kind]} {
            set paths [list -to [get_ports $name]]
        } elseif {[string match "*unconstrained endpoint*" $kind]} {
            # An input port that drives nothing ends no path
            set endpoint [get_ports -quiet $name]
            if {$endpoint ne "" && [get_property $endpoint direction] eq "input"} {
                continue
            }
            if {$endpoint eq ""} {
                set endpoint [get_pins $name]
            }
            set paths [list -to $endpoint]
        } else {
            lappend open "$kind: $name"
            continue
        }
        utl::redirectStringBegin
        report_checks {*}$paths -format end
        if {![regexp {max_delay|path delay} [utl::redirectStringEnd]]} {
            lappend open "$kind: $name"
        }
    }
    if {[llength $open]} {
        puts [join $open "\n"]
        error "check: [llength $open] items unconstrained"
    }
    puts "check: every endpoint constrained"
}

# Stop on a macro that is unplaced, off grid, turned, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "check: macro $name is not fixed in place"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            error "check: macro $name has orientation [$inst getOrient]"
        }
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} {
                error "check: macro $name is off the manufacturing grid"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "check: macro $name lies outside the core"
        }
        lappend macros $inst
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set box [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set other [[lindex $macros $j] getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                error "check: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            }
        }
    }
    puts "check: [llength $macros] macros legal"
}

# Stop on a supply pin without a net, or a supply net that does not reach its pins
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $nets"
                incr open
            }
        }
    }
    if {$open} {
        error "check: $open supply pins unconnected"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
    puts "check: every supply pin connected to $nets"
}

# Clock arrival at every register and macro clock pin of a clock, as {corner {pin early late}}
proc clock_arrivals {clock corners} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        foreach corner $corners {
            utl::redirectStringBegin
            report_arrival -scene $corner -digits 4 $pin
            set text [utl::redirectStringEnd]
            set at [string first $head $text]
            if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
                dict lappend found $corner [list [get_full_name $pin] $early $late]
            }
        }
    }
    return $found
}

# Print insertion delay and skew of a clock at each corner
proc report_insertion {clock corners} {
    dict for {corner pins} [clock_arrivals $clock $corners] {
        set early [lsort -real -index 1 $pins]
        set late [lsort -real -index 2 $pins]
        set first [lindex $early 0]
        set last [lindex $late end]
        puts [format "clock: %s at %s, %d sinks, insertion %.3f to %.3f ns, skew %.3f ns (%s to %s)" $clock $corner \
            [llength $pins] [lindex $first 1] [lindex $last 2] [expr {[lindex $last 2] - [lindex $first 1]}] \
            [lindex $first 0] [lindex $last 0]]
    }
}
