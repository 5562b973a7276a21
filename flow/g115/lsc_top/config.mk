# lsc_top layout settings of release 1.2, the 115 MHz grade: release 1.0's, with the grade's constraints,
# the pins at their released places, each table's read-data registers placed beside its output pins, each
# table clocked no later than its data registers, and repeaters on clock nets too long for the slew limit

include flow/lsc_top/config.mk
export SDC_FILE := constraints/lsc_top_g115_func.sdc
export DATA_REGISTER_TCL := flow/g115/data_registers.tcl
export TREE_HOOKS := flow/g115/macro_clocks.tcl flow/g115/clock_slew.tcl
export PINS_TCL := flow/g115/released_pins.tcl
export PIN_TABLE := doc/lsc_top_pins.rst
