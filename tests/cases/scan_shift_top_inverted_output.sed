s/^\( *\)BUF[A-Za-z0-9]*_ASAP7_75t_[LRS]* scan_out_buffer_4 /\1INVx2_ASAP7_75t_L scan_out_buffer_4 /
