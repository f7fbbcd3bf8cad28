s/(read_ready \&\& (credit_nonzero_q || rd_credit))/(read_ready \&\& credit_nonzero_q)/
