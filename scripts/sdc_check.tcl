# Hand-off SDC timing against the sign-off

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file $::env(SDC_FILE)
set reference_file $::env(REFERENCE)
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "view"}]

# Fail with the verdict line on anything that keeps the check from running
proc fail {reason} {
    puts "sdc_check: $::mode $::corner FAIL: $reason"
    exit 1
}

# Check the inputs
if {$partition eq "view"} {
    set views [list $::env(SW_LEF) $::env(SW_LIB)]
    set label ""
} elseif {$partition eq "netlist"} {
    set views [list $::env(SW_NETLIST) $::env(SW_SPEF)]
    set label " with lsc_sw.v"
} else {
    fail "PARTITION is $partition, not view or netlist"
}
set inputs [list $sdc_file $reference_file $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TECH_LEF) $::env(SC_LEF)]
foreach path [concat $inputs $views $::env(MACRO_LEFS) $::env(LIBS)] {
    if {![file readable $path]} {
        fail "missing $path"
    }
}
set stream [open $sdc_file]
set title [gets $stream]
close $stream
if {![regexp "^# lsc_top hand-off constraints, $mode mode\$" $title]} {
    fail "$sdc_file is not the generated SDC of $mode mode"
}

# Read the sign-off figures of this mode and corner
set parse {
import json, re, sys
figures = json.load(open(sys.argv[1]))["figures"]
for check in ("setup", "hold"):
    keys = [key for key in figures if re.fullmatch(f"{check}_slack_{sys.argv[2]}_{sys.argv[3]}_.+_ns", key)]
    if len(keys) != 1:
        sys.exit(f"{len(keys)} figures for {check} in {sys.argv[2]} at {sys.argv[3]}")
    try:
        print(float(figures[keys[0]]))
    except (TypeError, ValueError):
        sys.exit(f"unparsed figure {keys[0]} = {figures[keys[0]]!r}")
}
if {[catch {exec python3 -c $parse $reference_file $mode $corner} figures]} {
    fail "sign-off figures not read from $reference_file: $figures"
}
lassign $figures reference_setup reference_hold
if {[llength $figures] != 2 || ![string is double -strict $reference_setup] || ![string is double -strict $reference_hold]} {
    fail "unparsed sign-off figures '$figures' in $reference_file"
}
puts "sign-off: $mode $corner setup $reference_setup ns, hold $reference_hold ns"

# Read the views of this corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
if {$partition eq "view"} {
    read_lef $::env(SW_LEF)
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Link the top as the sign-off does, lsc_sw by its Liberty view
if {$partition eq "view"} {
    read_liberty $::env(SW_LIB)
    read_verilog $::env(TOP_NETLIST)
    link_design lsc_top
    read_spef $::env(TOP_SPEF)
}

# Link lsc_sw's netlist under u_sw instead, with its parasitics, for a second reading
if {$partition eq "netlist"} {
    read_verilog $::env(SW_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier lsc_top
    read_spef $::env(TOP_SPEF)
    read_spef -path u_sw $::env(SW_SPEF)
}
puts "loaded: lsc_top at the $corner corner with lsc_sw's $partition"

# Refuse a source command or a name that matches nothing while the SDC is read
namespace eval ::strict {}
rename ::source ::strict::source
proc ::source {args} {
    error "the SDC sources $args"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::strict::$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::strict::QUERY {*}$args]
        if {![llength $found]} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
set failed [catch {read_sdc $sdc_file} message]
foreach query {source get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query {}
    rename ::strict::$query ::$query
}
if {$failed} {
    fail "$sdc_file not read: $message"
}
puts "read: $sdc_file"

# Allow 2% of the shortest clock period
set periods [lmap clock [all_clocks] { get_property $clock period }]
if {![llength $periods]} {
    fail "no clock in $sdc_file"
}
set tolerance [expr {0.02 * [tcl::mathfunc::min {*}$periods]}]

# Compare worst setup and hold with the sign-off
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach figure [list $setup $hold] {
    if {![string is double -strict $figure] || abs($figure) > 1e6} {
        fail "no slack figure from the timer ($figure)"
    }
}
set verdict PASS
if {abs($setup - $reference_setup) > $tolerance || abs($hold - $reference_hold) > $tolerance} {
    set verdict FAIL
}

# Report the second reading only, since the sign-off never timed lsc_sw's netlist in the top
if {$partition eq "netlist"} {
    set verdict READ
}
puts [format "sdc_check: %s %s%s setup %.3f (sign-off %.3f) hold %.3f (sign-off %.3f) %s" \
    $mode $corner $label $setup $reference_setup $hold $reference_hold $verdict]

# Name the worst setup and hold path of the hand-off SDC, where the release asks for it
if {[info exists ::env(NAME_WORST_PATHS)] && $::env(NAME_WORST_PATHS) eq "1"} {
    foreach side {max min} name {setup hold} {
        set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            fail "no $name path to name"
        }
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property [lindex [get_property $path points] end] pin]]
        puts [format "sdc_check: %s %s%s worst %s %.3f ns from %s to %s" $mode $corner $label $name \
            [get_property $path slack] $start $end]
    }
}
if {$verdict eq "FAIL"} {
    puts [format "tolerance %.3f ns; worst ends:" $tolerance]
    report_checks -path_delay max -format end -digits 3
    report_checks -path_delay min -format end -digits 3
    exit 1
}
