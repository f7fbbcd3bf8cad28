s/(age_expired || table_wait) ? writes_q : 9'd0;/age_expired ? writes_q : 9'd0;/
