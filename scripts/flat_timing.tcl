# Flat timing across both levels

source scripts/flat_load.tcl
set report $::env(REPORT_FILE)

# Worst setup and hold ends, the partition's inside included, appended to the report
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
set summary [format "flat_timing: %s %s setup %.3f ns (tns %.3f), hold %.3f ns %s" $mode $corner $setup $tns $hold $verdict]
set file [open $report a]
puts $file "\n$summary"
close $file
report_checks -path_delay max -group_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -format end -digits 3 >> $report
puts $summary
if {$verdict eq "FAIL"} {
    exit 1
}
