s/ \&\& (|(valid_q \& ~read_held_q));/;/
