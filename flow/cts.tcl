# Clock tree stage

set ::env(ODB_FILE) $::env(RESULTS_DIR)/3_place.odb
source flow/load.tcl
set design $::env(DESIGN_NAME)
set corners $::env(CORNERS)

# A release's own steps ahead of the tree, where its settings name them
if {[info exists ::env(PRE_TREE_HOOKS)]} {
    foreach script $::env(PRE_TREE_HOOKS) {
        source $script
    }
}

# Clock trees. Liberty's fanout limit of 8 binds clock nets too, so a leaf cluster holds 8 sinks at most.
estimate_parasitics -placement
set tree_options {}
if {[info exists ::env(CTS_OPTIONS)]} {
    set tree_options $::env(CTS_OPTIONS)
}
clock_tree_synthesis -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) {*}$tree_options

# A release's own changes to the tree as built, where its settings name them
if {[info exists ::env(TREE_HOOKS)]} {
    foreach script $::env(TREE_HOOKS) {
        source $script
    }
}

# Tree as built
estimate_parasitics -placement
foreach clock [get_clocks *] {
    report_insertion [get_name $clock] $corners
}

# Count port budgets from the tree's mean arrival, as sign-off does
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair, then hold at both corners. SRAM inputs need about 0.1 ns of hold margin.
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
check_constrained

# Clock tree timing
estimate_parasitics -placement
foreach corner $corners {
    puts [format "cts: %s %s wns %.3f ns, tns %.3f ns, hold %.3f ns" $design $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
foreach clock [get_clocks *] {
    report_insertion [get_name $clock] $corners
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/4_cts_electrical.rpt
report_design_area

# Save
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
write_verilog $::env(RESULTS_DIR)/4_cts.v
puts "cts: $design saved"
