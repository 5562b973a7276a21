# Release 1.3.1 edits of lsc_top

# ID 0x4C530003: bit 0 of the read-data register takes the index-0 register-read decode through a spare
# a21oi and inverter
set edits {
    {spare_19_a21oi A1 spare_19_hi _0434_}
    {spare_19_a21oi A2 spare_19_hi _0565_}
    {spare_19_a21oi B1 spare_19_hi _0594_}
    {spare_19_a21oi Y {} eco_hrdata0_n}
    {spare_19_inv_1 A spare_19_lo eco_hrdata0_n}
    {spare_19_inv_1 Y {} eco_hrdata0}
    {u_ahb.ahb_hrdata[0]$_DFFE_PN0P_ D _0594_ eco_hrdata0}
}
set new_nets {eco_hrdata0_n eco_hrdata0}

# Drivers that the nets must have in release 1.3
set drivers {
    {_0434_ _2035_ Y}
    {_0565_ _2166_ Y}
    {_0594_ _2195_ Y}
    {spare_19_hi spare_19_tiehi L_HI}
    {spare_19_lo spare_19_tielo L_LO}
}
