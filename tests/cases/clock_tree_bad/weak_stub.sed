# The centre buffer that drives the four partition clock pins, made the weakest buffer
s/^\( *\)sg13g2_buf_16 stub (/\1sg13g2_buf_1 stub (/
