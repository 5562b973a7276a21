# Room for the spare sets given back
#
# Sourced by the routing stage at its end: the placement blockages and routing obstructions that hold the
# spare grid's boxes are found by their boxes and taken away, so that the spare step finds those sites free.

source flow/low_power/spare_grid.tcl
set boxes [spare_room_boxes]
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[lsearch -exact $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
if {$released != [llength $boxes]} {
    error "spare_room: $released of [llength $boxes] blockages of the spare grid found"
}
puts "spare_room: $released blockages of the spare grid taken away"

# Give back the routing obstructions over the same boxes
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[lsearch -exact $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0 &&
        [[$box getTechLayer] getName] in {Metal2 Metal3}} {
        odb::dbObstruction_destroy $obstruction
        incr released
    }
}
if {$released != 2 * [llength $boxes]} {
    error "spare_room: $released of [expr {2 * [llength $boxes]}] routing obstructions of the spare grid found"
}
puts "spare_room: $released routing obstructions of the spare grid taken away"
