# lsc_sw func mode, release 2.0 (1,024-LED derivative)

set mode func
source constraints/lsc_sw_1k.sdc
