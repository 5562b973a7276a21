# Floorplan stage

source flow/load.tcl
set design $::env(DESIGN_NAME)

# Outline, by the level's script or, where a release's settings name one, by that
if {[info exists ::env(OUTLINE_TCL)]} {
    source $::env(OUTLINE_TCL)
} else {
    source flow/$design/outline.tcl
}

# Routing tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros and keep-outs, likewise
if {[info exists ::env(MACROS_TCL)]} {
    source $::env(MACROS_TCL)
} else {
    source flow/$design/macros.tcl
}
check_macros

# Scan flops in place of plain ones, before the grid
source flow/scan_replace.tcl

# Pins, by the level's script or, where a release's settings name one, by that
if {[info exists ::env(PINS_TCL)]} {
    source $::env(PINS_TCL)
} else {
    source flow/$design/pins.tcl
}

# Power grid
source flow/$design/pdn.tcl
check_supplies $supply_nets
check_constrained

# Save
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
write_verilog $::env(RESULTS_DIR)/2_floorplan.v
puts "floorplan: $design saved"
