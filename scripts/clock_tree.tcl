# pclk insertion, skew and clock slew across both levels

source scripts/flat_load.tcl
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set failures 0

# Insertion and skew over every pclk register and macro clock pin of both levels
utl::redirectStringBegin
report_clock_latency -clocks pclk -digits 3
set text [utl::redirectStringEnd]
if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n\s*([-\d.]+)\s+skew} $text -> early late skew]} {
    puts $text
    error "clock_tree: no pclk latency read in $mode at $corner"
}
set sinks [llength [all_registers -clock_pins -clock pclk]]
set verdict [expr {$late <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    incr failures
}
puts [format "clock_tree: %s %s pclk over %d sinks: insertion %.3f to %.3f ns (limit %.1f), skew %.3f ns (limit %.2f) %s" \
    $mode $corner $sinks $early $late $insertion_limit $skew $skew_limit $verdict]

# Latency at the clock pins of the flops that NEW_SINKS names, such as an ECO's; the skew above
# already holds every pclk sink
if {[info exists ::env(NEW_SINKS)]} {
    foreach pattern $::env(NEW_SINKS) {
        set cells [get_cells -quiet $pattern]
        if {![llength $cells]} {
            puts "clock_tree: $mode $corner new sinks $pattern match nothing FAIL"
            incr failures
            continue
        }
        foreach cell $cells {
            set pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$pin eq ""} {
                puts "clock_tree: $mode $corner [get_full_name $cell] has no clock pin FAIL"
                incr failures
                continue
            }
            set clock [get_full_name [lindex [get_property $pin clocks] 0]]
            set latest [get_property $pin arrival_max_rise]
            set earliest [get_property $pin arrival_min_rise]
            puts [format "clock_tree: %s %s new sink %s on %s, latency %.3f to %.3f ns" $mode $corner \
                [get_full_name $pin] $clock $earliest $latest]
        }
    }
}

# Clock slew at every pin of the clock networks, against the SDC's limit on clock paths
set limit ""
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
    set limit $::env(CLOCK_SLEW_LIMIT)
} else {
    set sdc_text [read [open constraints/lsc_top.sdc]]
    foreach line [split $sdc_text "\n"] {
        if {[regexp {^\s*set_max_transition\s+([\d.]+)\s+.*-clock_path} $line -> value]} {
            set limit $value
        }
    }
}
set worst 0.0
set worst_pin ""
set over 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    # Skip the partition's boundary pins, which carry no slew of their own
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
        continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
        incr over
        if {$over <= 5} {
            puts [format "clock_tree: %s %s slew %.3f ns at %s over %.3f ns" $mode $corner $slew [get_full_name $pin] $limit]
        }
    }
}
if {$limit eq ""} {
    puts [format "clock_tree: %s %s clock slew at most %.3f ns over %d pins (%s), no clock-path limit in the SDC" \
        $mode $corner $worst $pins $worst_pin]
} else {
    set verdict [expr {$over ? "FAIL" : "PASS"}]
    incr failures $over
    puts [format "clock_tree: %s %s clock slew at most %.3f ns over %d pins (%s), %d over %.3f ns %s" \
        $mode $corner $worst $pins $worst_pin $over $limit $verdict]
}

# SRAM clocks against their read-data registers, where MACRO_CLOCKS is set: at each macro its latest clock
# pin less the earliest clock of the registers that its read data reaches through buffers, both at the late
# derate, so that the difference is the tree's and not the derates'. A macro clocked later than those
# registers fails. The read's setup check adds the derates on top, less the common path's credit.
if {[info exists ::env(MACRO_CLOCKS)]} {
    set macros 0
    foreach cell [get_cells -hierarchical *] {
        if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
            continue
        }
        incr macros
        set name [get_full_name $cell]
        set macro_arrivals {}
        foreach pin [get_pins -quiet $name/*CLK] {
            if {[sta::is_clock $pin]} {
                lappend macro_arrivals [get_property $pin arrival_max_rise]
            }
        }
        set register_arrivals {}
        set pending [get_pins -quiet $name/*DOUT*]
        while {[llength $pending]} {
            set pin [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                    set load_cell [get_cells -of_objects $load]
                    set clock_pin [get_pins -quiet [get_full_name $load_cell]/CLK]
                    if {[llength $clock_pin]} {
                        lappend register_arrivals [get_property $clock_pin arrival_max_rise]
                    } elseif {[string match sg13g2_buf_* [get_property $load_cell ref_name]]} {
                        lappend pending [get_pins [get_full_name $load_cell]/X]
                    }
                }
            }
        }
        if {![llength $macro_arrivals] || ![llength $register_arrivals]} {
            puts "clock_tree: $mode $corner macro $name: no clock or no read-data register found FAIL"
            incr failures
            continue
        }
        set macro_late [tcl::mathfunc::max {*}$macro_arrivals]
        set register_early [tcl::mathfunc::min {*}$register_arrivals]
        set difference [expr {$macro_late - $register_early}]
        set verdict [expr {$difference <= 0.0 ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "clock_tree: %s %s macro %s: clock %.3f ns, earliest of %d data registers %.3f ns, macro minus register %+.3f ns %s" \
            $mode $corner $name $macro_late [llength $register_arrivals] $register_early $difference $verdict]
    }
    if {$macros != $::env(MACRO_CLOCKS)} {
        puts "clock_tree: $mode $corner $macros macros found, $::env(MACRO_CLOCKS) expected FAIL"
        incr failures
    }
}

if {$failures} {
    exit 1
}
