# lsc_sw shift mode

set mode shift
source constraints/lsc_sw.sdc
