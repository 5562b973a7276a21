# lsc_top capture mode

set mode capture
source constraints/lsc_top.sdc
