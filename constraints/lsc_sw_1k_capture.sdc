# lsc_sw capture mode, release 2.0 (1,024-LED derivative)

set mode capture
source constraints/lsc_sw_1k.sdc
