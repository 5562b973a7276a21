# lsc_top capture mode, release 1.1

source constraints/lsc_top_capture.sdc
source constraints/lsc_top_clock_slew.sdc
