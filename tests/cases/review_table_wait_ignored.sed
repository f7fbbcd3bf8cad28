s/ || age_expired || table_wait) && issued_q/ || age_expired) \&\& issued_q/
