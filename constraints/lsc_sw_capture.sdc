# lsc_sw capture mode

set mode capture
source constraints/lsc_sw.sdc
