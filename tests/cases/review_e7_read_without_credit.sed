s/(read_ready \&\& (credit_nonzero_q || rd_credit))/(read_ready)/
/!(pick_go \&\& !write_phase) || credits_q != 7'd0 || rd_credit);/d
