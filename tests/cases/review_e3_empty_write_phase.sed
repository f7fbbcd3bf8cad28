s/ \&\& (|(valid_q \& ~read_held_q));/;/
s/assign to_write = could_write \&\& !rescue_read/assign to_write = !rescue_read/
