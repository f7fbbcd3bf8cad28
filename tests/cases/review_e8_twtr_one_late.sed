s/late_twtr <= (cfg_twtr <= 5'd2) ? 5'd0 : cfg_twtr - 5'd2;/late_twtr <= (cfg_twtr <= 5'd2) ? 5'd0 : cfg_twtr - 5'd1;/
