s/credit_q <= credit;/credit_q <= credit \&\& iso_n;/
