# lsc_sw shift mode, release 2.0 (1,024-LED derivative)

set mode shift
source constraints/lsc_sw_1k.sdc
