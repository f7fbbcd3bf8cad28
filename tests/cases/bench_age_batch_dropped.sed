s/batch_q <= age_expired ? writes_q : 9'd0;/batch_q <= 9'd0;/
