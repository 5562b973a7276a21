# lsc_top func mode, release 2.0 (1,024-LED derivative)

set mode func
source constraints/lsc_top_1k.sdc
