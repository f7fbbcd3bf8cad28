s/assign bank_could_open = ~bank_open | ~bank_has_open | bank_closing;/assign bank_could_open = 16'hFFFF;/
s/assign waiting = valid_q\[i\] \&\& !open_q\[i\] \&\& bank_open\[bank_q\[i\]\];/assign waiting = 1'b0;/
