# Top timing views against flat timing

set design lsc_top
set out_dir $::env(COMPARE_DIR)
file mkdir $out_dir

# Ports of each interface and their arcs; in shift mode the scan ports of both levels' chains too
set samples {
    pclk {vid_valid vid_data[0] vid_data[29] vid_line_end} {setup hold}
    pclk {coef_valid coef_data[0] coef_data[63] coef_frame_start} {setup hold}
    pclk {vid_ready coef_ready ser_valid ser_data[0] ser_data[47] ser_line_start} {output_max output_min}
    hclk {ahb_hsel ahb_haddr[2] ahb_hwrite ahb_hwdata[0]} {setup hold}
    hclk {ahb_hreadyout ahb_hrdata[0] ahb_hrdata[26]} {output_max output_min}
}
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
    lappend samples \
        pclk {scan_in[0] scan_in[11] scan_in[12] scan_in[16]} {setup hold} \
        pclk {scan_out[0] scan_out[11] scan_out[12] scan_out[16]} {output_max output_min} \
        hclk {scan_in[17] scan_in[19]} {setup hold} \
        hclk {scan_out[17] scan_out[19]} {output_max output_min}
}

# Table of every corner and the verdict
if {[info exists ::env(COMPARE_TABLE)]} {
    # A view may be off by the larger of the OCV derate on the arc and the SDC's hold uncertainty
    set tolerance_share 0.05
    set tolerance_floor 0.050

    set results {}
    foreach corner $::env(COMPARE_CORNERS) {
        foreach source {flat model} {
            set file [open $out_dir/${source}_$corner.txt]
            foreach line [split [read $file] "\n"] {
                if {[llength $line] == 3} {
                    lassign $line port arc value
                    dict set results $port $arc $corner $source $value
                }
            }
            close $file
        }
    }

    set rows {}
    set failures 0
    set worst 0.0
    foreach {clock ports arcs} $samples {
        foreach port $ports {
            foreach arc $arcs {
                foreach corner $::env(COMPARE_CORNERS) {
                    if {![dict exists $results $port $arc $corner]} {
                        continue
                    }
                    set values [dict get $results $port $arc $corner]
                    set flat [expr {[dict exists $values flat] ? [dict get $values flat] : "missing"}]
                    set model [expr {[dict exists $values model] ? [dict get $values model] : "missing"}]
                    if {![string is double -strict $flat] || ![string is double -strict $model]} {
                        set difference -
                        set verdict [expr {$flat eq "none" && $model eq "none" ? "ok" : "FAIL"}]
                    } else {
                        set difference [expr {$model - $flat}]
                        set tolerance [expr {max($tolerance_floor, $tolerance_share * abs($flat))}]
                        set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
                        set worst [expr {max($worst, abs($difference))}]
                        set model [format %.3f $model]
                        set flat [format %.3f $flat]
                        set difference [format %+.3f $difference]
                    }
                    if {$verdict eq "FAIL"} {
                        incr failures
                    }
                    lappend rows [list $port $arc $clock $corner $model $flat $difference $verdict]
                }
            }
        }
    }
    if {![llength $rows]} {
        error "liberty_compare: no results in $out_dir"
    }

    set text "# Top timing views against flat timing in $::env(MODE) mode, written by scripts/liberty_compare.tcl\n"
    set layout "%-17s %-11s %-5s %-5s %9s %9s %9s  %s\n"
    append text [format $layout port arc clock corner "model ns" "flat ns" "diff ns" verdict]
    foreach row $rows {
        append text [format $layout {*}$row]
    }
    set verdict [expr {$failures ? "FAIL" : "PASS"}]
    append text [format "liberty_compare: %d arcs, largest difference %.3f ns, %d outside the larger of %.0f %% and %.0f ps, %s\n" \
        [llength $rows] $worst $failures [expr {100 * $tolerance_share}] [expr {1000 * $tolerance_floor}] $verdict]
    puts -nonewline $text
    set file [open $::env(COMPARE_TABLE) w]
    puts -nonewline $file $text
    close $file
    if {$failures} {
        exit 1
    }
    exit
}

# Load the view in a wrapper with the same ports, or the flat design of both levels
if {[info exists ::env(VIEW_LIB)]} {
    set source model
    set corner $::env(CORNER)
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEW_LEF)
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_liberty $::env(VIEW_LIB)

    # Write the wrapper from the view's pins, with buses gathered by name
    set directions {}
    set ranges {}
    foreach pin [get_lib_pins $design/*] {
        set name [get_name $pin]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
            dict lappend ranges $name $bit
        }
        dict set directions $name [get_property $pin direction]
    }
    set wrapper $out_dir/wrapper_$corner.v
    set file [open $wrapper w]
    puts $file "module view_wrapper ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $ranges $name]} {
            set bits [lsort -integer [dict get $ranges $name]]
            set range "\[[lindex $bits end]:[lindex $bits 0]\]"
        }
        puts $file "  $direction $range $name;"
    }
    puts $file "  $design u_view ([join [lmap name [dict keys $directions] {string cat . $name ( $name )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design view_wrapper

    set ::clock_tree_built 1
    read_sdc constraints/$::env(SDC_PREFIX)_$::env(MODE).sdc
    set_propagated_clock [all_clocks]
} else {
    set source flat
    source scripts/flat_load.tcl
}

# Arc of one port in ns: from the port's own arrival to the register, against the clock's arrival there
proc port_arc {port arc} {
    set side [expr {$arc in {setup output_max} ? "max" : "min"}]
    if {$arc in {setup hold}} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
    } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
    }
    if {![llength $ends]} {
        return [list none "no path"]
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set start [get_property [lindex $points 0] arrival]
    # Path ends give seconds, their points ns
    set route "[get_full_name [get_property [lindex $points 0] pin]] to [get_full_name [get_property [lindex $points end] pin]]"
    set data [expr {[$end data_arrival_time] * 1e9 - $start}]
    set clock [expr {[$end target_clk_delay] * 1e9}]
    set margin [expr {[$end margin] * 1e9}]
    switch $arc {
        setup {
            set value [expr {$data - $clock + $margin}]
        }
        hold {
            set value [expr {$clock + $margin - $data}]
        }
        default {
            set value [expr {[$end data_arrival_time] * 1e9}]
        }
    }
    return [list $value $route]
}

# Measure each sample
set file [open $out_dir/${source}_$corner.txt w]
foreach {clock ports arcs} $samples {
    foreach port $ports {
        foreach arc $arcs {
            lassign [port_arc $port $arc] value route
            puts $file [list $port $arc $value]
            if {[string is double -strict $value]} {
                set value [format "%.3f ns" $value]
            }
            puts "liberty_compare: $source $corner $port $arc $value ($route)"
        }
    }
}
close $file
