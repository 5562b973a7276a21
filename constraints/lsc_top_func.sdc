# lsc_top func mode

set mode func
source constraints/lsc_top.sdc
