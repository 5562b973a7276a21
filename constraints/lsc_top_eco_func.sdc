# lsc_top func mode, release 1.1

source constraints/lsc_top_func.sdc
source constraints/lsc_top_clock_slew.sdc
