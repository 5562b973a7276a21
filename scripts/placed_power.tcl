# Workload power of a placed level

set design $::env(DESIGN_NAME)
set out $::env(POWER_LEVEL_DIR)

# Views at the typical corner. No clock is defined here: the timer would run an ungated clock at the
# SDC's rate on every pin of a clock net, behind the clock gates too, in place of the simulated activity.
set lib_list [open $out/power/libs.txt w]
foreach lib $::env(POWER_LIB_FILES) {
    read_liberty $lib
    puts $lib_list $lib
}
close $lib_list
read_db $out/tree.odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
source $out/power/ports.sdc

# Simulated activity of every net
read_vcd -scope $::env(VCD_SCOPE) -nets $::env(VCD_FILE)

# Power of every instance, and the activity it was computed with
set table [open $out/power/instances.tsv w]
set pins [open $out/activity/pins.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pins "pin\tdensity\tduty"
array set origins {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set activity [get_property $pin activity]
        incr origins([lindex $activity 2])
        puts $pins "$name.[get_property $pin lib_pin_name]\t[lindex $activity 0]\t[lindex $activity 1]"
    }
}
foreach port [get_ports *] {
    set activity [get_property $port activity]
    puts $pins "[get_full_name $port]\t[lindex $activity 0]\t[lindex $activity 1]"
}
close $table
close $pins
foreach origin [lsort [array names origins]] {
    puts "placed-power: $design: $origins($origin) pins with activity from $origin"
}

# Figures, with a hardened partition counted at its own placed power
report_power -format json -digits 9 > $out/power/report_power.json
set text [read [open $out/power/report_power.json]]
if {![regexp {"Total":\s*\{\s*"internal":\s*([^,\s]+),\s*"switching":\s*([^,\s]+),\s*"leakage":\s*([^,\s]+),\s*"total":\s*([^,\s\}]+)} \
        $text -> internal switching leakage watts]} {
    error "no Total in $out/power/report_power.json"
}
set total [dict create internal $internal switching $switching leakage $leakage total $watts]
set partition_mw 0.0
if {[info exists ::env(PARTITION_MW)] && $::env(PARTITION_MW) ne ""} {
    set partition_mw $::env(PARTITION_MW)
}
array set group_of {}
foreach line [split [read [open $out/power/clocks.log]] \n] {
    if {[regexp {^GROUP (\w+) (\S+)$} $line -> group name]} {
        set group_of($name) $group
    }
}
foreach group {clock sequential combinational macro} {
    set sum($group) 0.0
}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set master [[ord::get_db_block] findInst $name]
    if {$master ne "NULL" && [[$master getMaster] isBlock]} {
        set group macro
    } elseif {[info exists group_of($name)]} {
        set group $group_of($name)
    } else {
        set group combinational
    }
    set sum($group) [expr {$sum($group) + $watts * 1e3}]
}
set sum(macro) [expr {$sum(macro) + $partition_mw}]
set workload_ns [expr {$::env(VCD_END_PS) / 1000.0}]
set power_mw [expr {[dict get $total total] * 1e3 + $partition_mw}]
set report [open $out/report.json w]
puts $report [format {{
 "top": "%s",
 "figures": {
  "power_mw": %.9g,
  "internal_power_mw": %.9g,
  "switching_power_mw": %.9g,
  "leakage_power_mw": %.9g,
  "clock_power_mw": %.9g,
  "sequential_power_mw": %.9g,
  "combinational_power_mw": %.9g,
  "macro_power_mw": %.9g,
  "workload_ns": %.9g
 }
}} $design $power_mw [expr {[dict get $total internal] * 1e3}] [expr {[dict get $total switching] * 1e3}] \
    [expr {[dict get $total leakage] * 1e3}] $sum(clock) $sum(sequential) $sum(combinational) $sum(macro) $workload_ns]
close $report
puts [format "placed-power: %s %.3f mW (clock %.3f, register %.3f, combinational %.3f, macro %.3f)" $design $power_mw \
    $sum(clock) $sum(sequential) $sum(combinational) $sum(macro)]
