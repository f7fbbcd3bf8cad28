s/(age_expired || table_wait) ? writes_q : 9'd0;/1'b1 ? writes_q : 9'd0;/
