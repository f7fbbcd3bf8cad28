s/ \&\& !reserve_ready_q \&\& (|(valid_q/ \&\& (|(valid_q/
s/ || starve_expired) \&\& issued_q)/) \&\& issued_q)/
