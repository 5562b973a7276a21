# Routing stage

set ::env(ODB_FILE) $::env(RESULTS_DIR)/4_cts.odb
source flow/load.tcl
set design $::env(DESIGN_NAME)
set corners $::env(CORNERS)

# Signal layers and their global-route capacity. The tracks follow the cells' grid, so Metal2 is cut
# most, because it carries the pin access of every cell.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Diodes at the partition's pins, whose abstract holds no antenna values
if {[file exists flow/$design/diodes.tcl]} {
    source flow/$design/diodes.tcl
}

# Global route
global_route -congestion_report_file $::env(REPORTS_DIR)/5_route_congestion.rpt -critical_nets_percentage 10

# Timing on the global routes, then repair of what the routes cost
estimate_parasitics -global_routing
foreach corner $corners {
    puts [format "groute: %s %s wns %.3f ns, tns %.3f ns, hold %.3f ns" $design $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $corners {
    puts [format "groute: %s %s repaired, wns %.3f ns, tns %.3f ns, hold %.3f ns" $design $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/5_groute_setup.rpt
write_db $::env(RESULTS_DIR)/5_1_groute.odb

# Antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# Fill cells without decap, which breaks Metal1 spacing, ahead of detailed routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antennas [check_antennas]
puts "route: $design, $antennas antenna violations after detailed route"
check_wiring

# A release's own steps on the routed design, where its settings name them
if {[info exists ::env(ROUTE_HOOKS)]} {
    foreach script $::env(ROUTE_HOOKS) {
        source $script
    }
}

# Save
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
puts "route: $design saved"
