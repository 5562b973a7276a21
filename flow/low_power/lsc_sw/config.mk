# lsc_sw layout settings of release 1.4: the grade's, with clock gates placed at the middle of their
# registers ahead of the tree

include flow/g115/lsc_sw/config.mk
export PRE_TREE_HOOKS := flow/low_power/clock_gates.tcl
