# lsc_top capture mode, release 2.0 (1,024-LED derivative)

set mode capture
source constraints/lsc_top_1k.sdc
