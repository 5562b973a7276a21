# lsc_top capture mode, release 1.2 (115 MHz grade)

set mode capture
source constraints/lsc_top_g115.sdc
