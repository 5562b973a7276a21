# lsc_top standby mode

set mode standby
source constraints/lsc_top.sdc
