# ----------------------------------------------------------------------
# scan_shift_spare_chained.sed
# A chained flop of the top renamed as a spare flop
# ----------------------------------------------------------------------

s/^\( *SDFHx[0-9]_ASAP7_75t_[RLS]*\) \\u_regs\/write_data\[19\]\$_DFFE_PP_ /\1 spare_chained_write_data_19 /
