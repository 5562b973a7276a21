# Trial timing: a routed layout of both levels, timed flat with another release's constraints
#
# Loads the flat design as scripts/flat_load.tcl does (SDC_PREFIX names the constraints), then writes every
# endpoint whose slack is below SLACK_MAX (default 0) as one line of TRIAL_TSV:
#   mode corner check slack endpoint startpoint
# and the worst path of each endpoint group, with its startpoint, to TRIAL_PATHS. scripts/trial_classes.py
# sorts the lines into units and path classes.

source scripts/flat_load.tcl

set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set tsv [open $::env(TRIAL_TSV) w]
set paths_file $::env(TRIAL_PATHS)
set paths [open $paths_file w]
close [open $paths_file.classes w]
close $paths

set count 0
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $slack_max -sort_by_slack]
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        set end_pin [get_full_name [get_property $path_end endpoint]]
        set start_pin [get_full_name [get_property $path_end startpoint]]
        puts $tsv [format "%s\t%s\t%s\t%.3f\t%s\t%s" $mode $corner $check $slack $end_pin $start_pin]
        incr count
    }
}
close $tsv

# Full paths of the worst failing ends, one per register group, for the excerpts
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -slack_max $slack_max -fields {fanout cap slew} -digits 3 >> $paths_file
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $slack_max \
    -fields {fanout cap slew} -digits 3 >> $paths_file
puts [format "trial_timing: %s %s %d endpoints below %.3f ns, worst setup %.3f, hold %.3f" $mode $corner \
    $count $slack_max [worst_slack -max] [worst_slack -min]]

# Path classes that the grade's plan names, each with its worst setup path and the count of its failing
# ends. A class is a list of report options; an option's pin or cell list is resolved here, and a class
# whose lists match nothing is reported as such.
proc class_pins {pattern} {
    return [get_pins -quiet $pattern]
}
set classes {}
set macros {}
foreach cell [get_cells -quiet -hier *u_macro] {
    lappend macros [get_full_name $cell]
}
foreach macro [lsort $macros] {
    lappend classes "sram_read $macro" [list -through [class_pins $macro/*DOUT*]]
}
lappend classes "resample_product" [list -to [class_pins {u_sw/u_resample.m_prod*/D}]]
lappend classes "resample_sum" [list -from [class_pins {u_sw/u_resample.m_prod*/CLK}]]
lappend classes "calib_product" [list -to [class_pins {u_sw/u_calib.product_*/D}]]
lappend classes "calib_after_product" [list -from [class_pins {u_sw/u_calib.product_*/CLK}]]
lappend classes "dither_loop" [list -from [class_pins {u_sw/u_dither.*/CLK}] -to [class_pins {u_sw/u_dither.*/D}]]
lappend classes "lookup_1 partition address to top pin register" \
    [list -through [class_pins {u_sw/dg_addr_* u_sw/pwm_addr_* u_sw/dg_valid u_sw/pwm_valid}] -to [class_pins {u_tables.pin_*/D}]]
lappend classes "lookup_2 top pin register to macro" \
    [list -from [class_pins {u_tables.pin_*/CLK}] -to [class_pins {u_tables.u_*.u_macro/A_*}]]
lappend classes "lookup_4 top data register to partition" [list -through [class_pins {u_sw/dg_rdata_*}]]
lappend classes "lookup_4 top data register to serializer" [list -to [get_ports -quiet {ser_*}]]
lappend classes "bist_return" [list -to [get_ports -quiet {bist_dout*}]]
lappend classes "bist_return partition register" [list -to [class_pins {u_sw/u_bist.bist_dout*/D}]]
lappend classes "port vid_ready" [list -to [get_ports -quiet vid_ready]]
lappend classes "port coef_ready" [list -to [get_ports -quiet coef_ready]]
lappend classes "port video inputs" [list -from [get_ports -quiet {vid_valid vid_data* vid_frame_start vid_line_end}]]
lappend classes "port coefficient inputs" [list -from [get_ports -quiet {coef_valid coef_data* coef_frame_start coef_line_end}]]
lappend classes "crossing pclk to hclk" [list -from [get_clocks pclk] -to [get_clocks hclk]]
lappend classes "crossing hclk to pclk" [list -from [get_clocks hclk] -to [get_clocks pclk]]
lappend classes "asynchronous inputs" [list -from [get_ports -quiet {prst_n pwr_iso_en pwr_sw_rst_n}]]
lappend classes "all paths" {}

set classes_file [open $::env(TRIAL_CLASSES) w]
foreach {name options} $classes {
    set empty 0
    foreach {option value} $options {
        if {[llength $value] == 0} {
            set empty 1
        }
    }
    if {$empty} {
        puts $classes_file [format "%s\t%s\t%s\tno-match\t\t" $mode $corner $name]
        continue
    }
    set ends [find_timing_paths -path_delay max {*}$options -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 1e30 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts $classes_file [format "%s\t%s\t%s\tno-path\t\t" $mode $corner $name]
        continue
    }
    set failing 0
    foreach path_end $ends {
        if {[get_property $path_end slack] < 0} {
            incr failing
        }
    }
    set worst [lindex $ends 0]
    puts $classes_file [format "%s\t%s\t%s\t%.3f\t%d\t%d" $mode $corner $name [get_property $worst slack] \
        [llength $ends] $failing]
    set excerpt [open $::env(TRIAL_PATHS).classes a]
    puts $excerpt "=== class: $name"
    close $excerpt
    report_checks -path_delay max {*}$options -digits 3 >> $::env(TRIAL_PATHS).classes
}
close $classes_file
puts "trial_timing: classes written"
