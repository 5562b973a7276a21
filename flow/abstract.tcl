# Partition views for the top

set ::env(ODB_FILE) $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
set corner $::env(VIEW_CORNER)

# The top drives the partition's pins, so the view counts no driving cell of the slow library
proc set_driving_cell {args} {}
source flow/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LEF: every signal layer that the partition uses is blocked over its whole die. A placed partition
# routes its signals on Metal1 to Metal5 later, so these are blocked whole, in this session only.
if {$corner eq "slow"} {
    if {$::env(VIEW_STAGE) eq "3_place"} {
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            set die [$block getDieArea]
            odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        }
    }
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

# Timing view of this corner, with the tree and the extracted wires of the routed partition
if {[file exists $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef]} {
    read_spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
} else {
    estimate_parasitics -placement
}
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $view
puts "abstract: $view written from $::env(VIEW_STAGE)"
