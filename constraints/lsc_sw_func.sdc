# lsc_sw func mode

set mode func
source constraints/lsc_sw.sdc
