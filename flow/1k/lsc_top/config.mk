# lsc_top layout settings of release 2.0, the 1,024-LED derivative: release 1.4's steps on the derivative's
# outline, with the pins placed by interface on the new edges

include flow/low_power/lsc_top/config.mk
export SDC_FILE := constraints/lsc_top_1k_func.sdc
export OUTLINE_TCL := flow/1k/lsc_top/outline.tcl
export PINS_TCL := flow/lsc_top/pins.tcl
# No ready path sizing: the ready ports met their budgets in the flat timing of run repair-1
export ROUTE_HOOKS := flow/low_power/downsize.tcl flow/low_power/spare_room_release.tcl

# Tables held 0.06 to 0.14 ns ahead of their read-data registers after the tree, and no further, since the
# earliest macro clock sets the flat skew. Routing adds lead here: run derivative-1's tables were set to
# 0.12 to 0.18 ns and came out 0.16 to 0.23 ns ahead in the flat sign-off timing.
export MACRO_CLOCK_MARGIN := 0.12
export MACRO_CLOCK_LEAD_MIN := 0.06
export MACRO_CLOCK_LEAD_MAX := 0.14
# Release 1.4's tree steps up to the delay step, without its flat step: the partition's own sinks spanned
# 0.68 ns in run rate-1's flat timing, more than the flat skew allows, which no step at the top can mend
export TREE_HOOKS := flow/g115/macro_clocks.tcl flow/g115/clock_slew.tcl flow/low_power/macro_clock_margin.tcl \
	flow/low_power/macro_clock_delay.tcl
export MACRO_CLOCK_LEAD := 0.06

# Spare grid at release 1.3's pitch on the taller core: nine rows in the east leg, 182.7 um apart
export SPARE_EAST_ROWS := 9

# The routing stage sizes up a table's leaf until the table leads by these margins. Most leaves here serve
# two or three tables, so a size-up for one table took the others 0.22 to 0.24 ns ahead at the slow
# corner, where they set the flat skew (0.591 ns in run closure-1). The margins match the tree step's
# minimum, and the fast one keeps 0.03 ns for the sign-off's extraction.
export MACRO_CLOCK_LEAD := 0.06
export MACRO_CLOCK_LEAD_FAST := 0.03
