# Partition views for the top

set ::env(ODB_FILE) $::env(RESULTS_DIR)/3_place.odb
source flow/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set corner $::env(VIEW_CORNER)

# The partition routes its signals on Metal1 to Metal5 later: block them whole for the top, in this session only
if {$corner eq "slow"} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set die [$block getDieArea]
        odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

# Timing view of this corner, with ideal clocks before the tree
estimate_parasitics -placement
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $view
puts "abstract: $view written"
