# lsc_sw layout settings of release 2.0, the 1,024-LED derivative: release 1.4's steps on the derivative's
# macros, outline and macro rows, with the pins placed by interface on the new edges

SW_MACROS := $(DERIVATIVE_SW_MACROS)
include flow/low_power/lsc_sw/config.mk
export SDC_FILE := constraints/lsc_sw_1k_func.sdc
export OUTLINE_TCL := flow/1k/lsc_sw/outline.tcl
export MACROS_TCL := flow/1k/lsc_sw/macros.tcl
export PINS_TCL := flow/lsc_sw/pins.tcl

# The error macro's read needs about 0.12 ns of clock lead at the slow corner, and a lead above 0.16 ns
# widens the flat skew
export TREE_HOOKS += flow/1k/macro_clock_delay.tcl
export MACRO_CLOCK_LEAD_MIN := 0.12
export MACRO_CLOCK_LEAD_MAX := 0.16
