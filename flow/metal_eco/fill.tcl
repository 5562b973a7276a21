# Metal change: fill and antennas

set ::env(ODB_FILE) $::env(RESULTS_DIR)/5_2_route.odb
source flow/load.tcl
source flow/metal_eco/hold.tcl
source $::env(METAL_ECO_HOOKS)
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set changed [split [string trim [read [open $::env(RESULTS_DIR)/changed_nets.txt]]] \n]

# Fill into any free site; the release 1.3 fill covers every site, so none is expected
set cells [llength [$block getInsts]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
check_placement
set added [expr {[llength [$block getInsts]] - $cells}]
puts "metal_eco: $design, $added fill cells added"
if {$added != 0} {
    error "metal_eco: $design, fill went into $added free sites, so a base layer would change"
}

# Antenna check of every net, and repair by metal bridges on the changed nets alone, up to three rounds
set antennas [check_antennas]
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
    puts "metal_eco: round $round of antenna repair, $antennas violations"
    hold_layout $block $changed
    repair_antennas_in_metal [list -output_drc $::env(REPORTS_DIR)/5_3_fill_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
    release_layout $block
    set antennas [check_antennas]
}
if {$antennas > 0} {
    error "metal_eco: $design, $antennas antenna violations left"
}
if {[wiring_faults] > 0} {
    error "metal_eco: $design, wiring faults after the antenna check"
}
if {[rule_violations $::env(REPORTS_DIR)/5_3_fill_drc.rpt]} {
    error "metal_eco: $design, rule violations after the antenna check, see 5_3_fill_drc.rpt"
}
if {[llength [$block getInsts]] != $cells} {
    error "metal_eco: $design, the cell count changed in the antenna step"
}

# Save
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
puts "metal_eco: $design filled, 0 antenna violations"
