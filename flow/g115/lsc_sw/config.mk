# lsc_sw layout settings of release 1.2, the 115 MHz grade: release 1.0's, with the grade's constraints,
# each SRAM's read-data registers placed beside its output pins, and each SRAM clocked no later than its
# data registers

include flow/lsc_sw/config.mk
export SDC_FILE := constraints/lsc_sw_g115_func.sdc
export DATA_REGISTER_TCL := flow/g115/data_registers.tcl
export TREE_HOOKS := flow/g115/macro_clocks.tcl
