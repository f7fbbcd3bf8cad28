s/assign waiting = valid_q\[i\] && !open_q\[i\] && bank_open\[bank_q\[i\]\];/assign waiting = valid_q[i] \&\& !open_q[i] \&\& bank_open[bank_q[i]] \&\& cfg_row_wait != 10'd1023;/
