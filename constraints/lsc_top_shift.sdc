# lsc_top shift mode

set mode shift
source constraints/lsc_top.sdc
