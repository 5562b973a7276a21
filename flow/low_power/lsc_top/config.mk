# lsc_top layout settings of release 1.4: the grade's, with clock gates placed at the middle of their
# registers ahead of the tree, and cells sized down on the routed design where slack allows

include flow/g115/lsc_top/config.mk
export PRE_TREE_HOOKS := flow/low_power/clock_gates.tcl
export ROUTE_HOOKS := flow/low_power/downsize.tcl
