s/batch_q <= starve_expired ? reads_q : 9'd0;/batch_q <= 9'd0;/
