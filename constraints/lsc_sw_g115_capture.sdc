# lsc_sw capture mode, release 1.2 (115 MHz grade)

set mode capture
source constraints/lsc_sw_g115.sdc
