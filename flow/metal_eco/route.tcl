# Metal change: route the changed nets

set ::env(ODB_FILE) $::env(RESULTS_DIR)/5_1_connect.odb
source flow/load.tcl
source flow/metal_eco/hold.tcl
source $::env(METAL_ECO_HOOKS)
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set changed [split [string trim [read [open $::env(RESULTS_DIR)/changed_nets.txt]]] \n]
hold_layout $block $changed

# Changed nets on the lower layers only; a net left with its driver alone needs no wire
set routed {}
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed $name
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
limit_net_layers $routed $::env(METAL_ECO_LAYERS)
puts "metal_eco: $design, [llength $routed] nets to route on $::env(METAL_ECO_LAYERS): [join $routed {, }]"

# Global and detailed route. The top layer stays the flow's, since the router draws anew every net with
# wire above the top layer it is given.
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -skip_antennas -verbose 1

# Check the wiring and the rules once the copies are off
release_layout $block
if {[wiring_faults] > 0} {
    error "metal_eco: $design, wiring faults after routing"
}
if {[rule_violations $::env(REPORTS_DIR)/5_2_route_drc.rpt]} {
    error "metal_eco: $design, rule violations after routing, see 5_2_route_drc.rpt"
}

# Save
write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "metal_eco: $design, changed nets routed"
