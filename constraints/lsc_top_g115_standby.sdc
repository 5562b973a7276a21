# lsc_top standby mode, release 1.2 (115 MHz grade)

set mode standby
source constraints/lsc_top_g115.sdc
