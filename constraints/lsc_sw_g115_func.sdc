# lsc_sw func mode, release 1.2 (115 MHz grade)

set mode func
source constraints/lsc_sw_g115.sdc
