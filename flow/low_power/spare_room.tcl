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

# Keep signal wires off Metal2 and Metal3 over the boxes too. A base wire across a box made the spare step
# route a partition pin's net again, which changed the antenna figures of that pin in the partition's LEF.
set tech [ord::get_db_tech]
foreach box [spare_room_boxes] {
    foreach layer {Metal2 Metal3} {
        odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] {*}$box
    }
}
puts "spare_room: Metal2 and Metal3 kept free over the same boxes"
