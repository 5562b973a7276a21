# lsc_top standby mode, release 1.1

source constraints/lsc_top_standby.sdc
source constraints/lsc_top_clock_slew.sdc
