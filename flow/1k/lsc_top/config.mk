# lsc_top layout settings of release 2.0, the 1,024-LED derivative: release 1.4's steps on the derivative's
# outline, with the pins placed by interface on the new edges

include flow/low_power/lsc_top/config.mk
export SDC_FILE := constraints/lsc_top_1k_func.sdc
export OUTLINE_TCL := flow/1k/lsc_top/outline.tcl
export PINS_TCL := flow/lsc_top/pins.tcl
