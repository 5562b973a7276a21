# Release 1.3.1 edits of lsc_sw

# One coefficient event per word: the pending-error flops take the spare tie-low net
set edits {
    {u_coef_in.error_pending[0]$_DFFE_PN0P_ D _20786_ spare_41_lo}
    {u_coef_in.error_pending[1]$_DFFE_PN0P_ D _20789_ spare_41_lo}
    {u_coef_in.error_pending[2]$_DFFE_PN0P_ D _20791_ spare_41_lo}
}
set new_nets {}

# Drivers that the nets must have in release 1.3
set drivers {
    {_20786_ _42529_ Y}
    {_20789_ _42532_ Y}
    {_20791_ _42534_ Y}
    {spare_41_lo spare_41_tielo L_LO}
}
