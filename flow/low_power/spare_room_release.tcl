# Room for the spare sets given back
#
# Sourced by the routing stage at its end: the placement blockages that hold the spare grid's boxes are
# found by their boxes and taken away, so that the spare step finds those sites free.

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
