# lsc_top layout settings of release 1.4: the grade's, with clock gates placed at the middle of their
# registers ahead of the tree, cells sized down on the routed design where slack allows, and the spare grid's
# boxes held free until routing ends

include flow/g115/lsc_top/config.mk
export PRE_PLACE_HOOKS := flow/low_power/spare_room.tcl
export PRE_TREE_HOOKS := flow/low_power/clock_gates.tcl
export TREE_HOOKS += flow/low_power/macro_clock_margin.tcl
export MACRO_CLOCK_MARGIN := 0.06
# The margin's rounds can move a table's leaf a whole level up: run rate-1 left table dg0 0.42 ns ahead of its
# read-data registers and the earliest sink of the flat tree, which set the flat skew (0.837 ns). The delay
# step takes a table back to between the routing step's lead below and 0.16 ns, and the flat step then
# draws the two levels' trees together (flow/low_power/flat_clock.tcl).
export TREE_HOOKS += flow/low_power/macro_clock_delay.tcl flow/low_power/flat_clock.tcl
export MACRO_CLOCK_LEAD_MIN := 0.09
export MACRO_CLOCK_LEAD_MAX := 0.16
# The partition's sinks spanned 2.23 to 2.43 ns late in run rate-1's flat timing and the top's 2.35 to 2.57.
# A delay of 0.10 ns at the partition's pin would keep the partition's ends inside the top's; in run
# balance-1 its buffer moved them by less (flow/low_power/flat_clock.tcl).
export PARTITION_CLOCK_DELAY := 0.10
export LATE_GATE_MARGIN := 0.02
export LATE_SINK_MARGIN := 0.02
export ROUTE_HOOKS := flow/low_power/downsize.tcl flow/low_power/ready_sizing.tcl flow/low_power/slow_capacitance.tcl \
	flow/low_power/spare_room_release.tcl
export SLOW_WIRE_CAP_SCALE := 1.12
# The flat timing of both levels counts port budgets 0.2 ns earlier than the top's own timing
export READY_SLACK_MARGIN := 0.5
export DOWNSIZE_SLEW_MARGIN := 25
# A slew buffer left driving an 870 um net of ahb_hwdata[3] read 341 fF in the sign-off's extraction, over
# the 300 fF limit, where the estimate on the global routes had passed it with the stock 10 % margin
export DOWNSIZE_CAP_MARGIN := 25
export MACRO_CLOCK_LEAD := 0.09
# At the fast corner the sign-off's extraction put table dg2's clock 24 ps later against its read-data
# registers than the flow's extraction did, so the fast corner's lead keeps that much and 21 ps more
export MACRO_CLOCK_LEAD_FAST := 0.045

# The BIST nets run 500 um and more to the tables. One left a table's mask pin 7 % over its fast-corner
# slew limit in the sign-off's extraction, where the flow saw none, so an SRAM input whose driver lies
# farther than this reach gets a buffer beside the macro.
export MACRO_INPUT_REACH := 300
