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
if {$failures} {
    exit 1
}
