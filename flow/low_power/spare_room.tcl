# Room for the spare sets
#
# Sourced by the placement stage ahead of global placement. Release 1.3 put its spare sets into free sites of
# a routed layout, within 40 x 20 um of each grid point. Release 1.4's denser placement left no such room at
# one point of the partition, so each set's and part's box is held free by a placement blockage until the
# routing stage takes it away again, and the spare step then fills it.

source flow/low_power/spare_grid.tcl
set spare_room 0
foreach box [spare_room_boxes] {
    odb::dbBlockage_create [ord::get_db_block] {*}$box
    incr spare_room
}
puts "spare_room: $spare_room boxes of the spare grid held free"
