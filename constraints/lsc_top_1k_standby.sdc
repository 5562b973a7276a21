# lsc_top standby mode, release 2.0 (1,024-LED derivative)

set mode standby
source constraints/lsc_top_1k.sdc
