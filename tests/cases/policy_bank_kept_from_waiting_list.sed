s/assign waiting = valid_q\[i\] \&\& !open_q\[i\] \&\& bank_open\[bank_q\[i\]\];/assign waiting = 1'b0;/
s/(~bank_has_open \& (bank_has_waiting | refresh_hold))/(~bank_has_open \& refresh_hold)/
