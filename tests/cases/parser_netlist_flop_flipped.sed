# s5_split_next_offset[16] with its D pin inverted, so that it also toggles while it holds
/DFFHQx4_ASAP7_75t_L \\s5_split_next_offset\[16\]\$_DFFE_PP_ /,/);/s/\.D(\(_[0-9]*_\))/.D(~\1)/
