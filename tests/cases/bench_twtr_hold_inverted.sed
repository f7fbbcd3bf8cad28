s/spaced_twtr <= cfg_twtr >= 5'd2;/spaced_twtr <= !(cfg_twtr >= 5'd2);/
