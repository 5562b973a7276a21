# Placement stage

set ::env(ODB_FILE) $::env(RESULTS_DIR)/2_floorplan.odb
source flow/load.tcl
set design $::env(DESIGN_NAME)

# A release's own placement of registers ahead of global placement, where its settings name one
if {[info exists ::env(DATA_REGISTER_TCL)]} {
    source $::env(DATA_REGISTER_TCL)
}

# A release's own steps ahead of global placement, where its settings name them
if {[info exists ::env(PRE_PLACE_HOOKS)]} {
    foreach script $::env(PRE_PLACE_HOOKS) {
        source $script
    }
}

# Global placement
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
if {[info exists ::env(DATA_REGISTER_TCL)]} {
    release_data_registers
}

# Scan chains by location
source flow/scan_stitch.tcl

# Buffer every switching port, scan ports included, so that its load and drive stay a cell's own
buffer_ports

# Electrical and setup repair, then legal placement. Nets of ports under case analysis, scan_en and
# scan_mode among them, get their buffer trees too. Where a release's settings give MAX_WIRE_LENGTH, longer
# wires are buffered as well.
estimate_parasitics -placement
set wire_limit {}
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
    set wire_limit [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
repair_design -case_ports {*}$wire_limit
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
check_constrained
check_macros

# Placed timing at the slow corner
estimate_parasitics -placement
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
puts [format "place: %s wns %.3f ns, tns %.3f ns, hold %.3f ns (ideal clocks), %d cells" $design $wns $tns $hold $cells]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/3_place_electrical.rpt
report_design_area

# Save
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
puts "place: $design saved"
