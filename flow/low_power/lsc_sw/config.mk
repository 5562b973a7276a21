# lsc_sw layout settings of release 1.4: the grade's, with the pins at release 1.3.1's places, clock gates
# placed at the middle of their registers ahead of the tree, cells sized down on the routed design where slack
# allows, and the spare grid's boxes held free until routing ends

include flow/g115/lsc_sw/config.mk
export PINS_TCL := flow/g115/released_pins.tcl
export PIN_TABLE := doc/lsc_sw_pins.rst
export PRE_PLACE_HOOKS := flow/low_power/spare_room.tcl
export PRE_TREE_HOOKS := flow/low_power/clock_gates.tcl
export ROUTE_HOOKS := flow/low_power/downsize.tcl flow/low_power/spare_room_release.tcl
export DOWNSIZE_SLEW_MARGIN := 25
export MACRO_CLOCK_LEAD := 0.05

