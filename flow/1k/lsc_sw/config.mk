# lsc_sw layout settings of release 2.0, the 1,024-LED derivative: release 1.4's steps on the derivative's
# macros, outline and macro rows, with the pins placed by interface on the new edges

SW_MACROS := $(DERIVATIVE_SW_MACROS)
include flow/low_power/lsc_sw/config.mk
export SDC_FILE := constraints/lsc_sw_1k_func.sdc
export OUTLINE_TCL := flow/1k/lsc_sw/outline.tcl
export MACROS_TCL := flow/1k/lsc_sw/macros.tcl
export PINS_TCL := flow/lsc_sw/pins.tcl

# SRAM clocks held ahead of their read-data registers after the tree, at most 0.16 ns, since a larger lead
# widens the flat skew. A delay buffer leaves at least 0.12 ns, which the error macro's read needs.
export TREE_HOOKS += flow/low_power/macro_clock_delay.tcl
export MACRO_CLOCK_LEAD_MIN := 0.12
export MACRO_CLOCK_LEAD_MAX := 0.16

# Spare grid at release 1.3's pitch on the larger core: 14 x 7 sets, 163.6 x 169.0 um, and a part of a set
# in each gap of the north row of SRAMs, whose pin buffers lay up to 427 um from a set. Parts in the 20 um
# channel above that row would take the router through the pin nets there, which changed the partition's
# LEF (antenna areas of its pins), so that channel has none.
export SPARE_COLUMNS := 14
export SPARE_ROWS := 7
export SPARE_NORTH_GAPS := 1

# Buffer wires over 500 um. Run derivative-1's worst flat path had 870 um unbuffered from a coefficient
# bank's read-data register to the color matrix, 1.07 ns of clock-to-output at 1.0 ns of slew, where the
# sign-off's extraction read 0.1 ns more than the flow's.
export MAX_WIRE_LENGTH := 500
