# lsc_top shift mode, release 1.1

source constraints/lsc_top_shift.sdc
source constraints/lsc_top_clock_slew.sdc
