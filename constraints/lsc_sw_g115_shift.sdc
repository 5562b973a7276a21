# lsc_sw shift mode, release 1.2 (115 MHz grade)

set mode shift
source constraints/lsc_sw_g115.sdc
