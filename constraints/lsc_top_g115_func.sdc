# lsc_top func mode, release 1.2 (115 MHz grade)

set mode func
source constraints/lsc_top_g115.sdc
