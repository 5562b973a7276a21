# Final stage

set ::env(ODB_FILE) $::env(RESULTS_DIR)/5_route.odb
source flow/load.tcl
set design $::env(DESIGN_NAME)
set corners $::env(CORNERS)

# Extracted timing at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $corners {
    puts [format "final: %s %s wns %.3f ns, tns %.3f ns, hold %.3f ns" $design $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
foreach clock [get_clocks *] {
    report_insertion [get_name $clock] $corners
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_electrical.rpt
report_design_area

# Save the layout and the netlist with its supplies' names
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
puts "final: $design saved"
