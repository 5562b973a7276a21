# Fill after the spare sets

set ::env(ODB_FILE) $::env(RESULTS_DIR)/5_2_ties.odb
source flow/load.tcl
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_fill_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]

# Fill cells without decap into the sites left free, and the router's mend of what they touch
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route {*}$route_args

# Antenna repair of any net the router has changed, up to three rounds
set antennas [check_antennas]
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
    puts "spares: round $round of antenna repair, $antennas violations"
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10
    global_route -end_incremental
    detailed_route {*}$route_args
    set antennas [check_antennas]
}
if {$antennas > 0} {
    error "spares: $design, $antennas antenna violations left"
}
check_wiring

# Save
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
puts "spares: $design filled"
