s/interval_q <= (cfg_trefipb == 10'd0) ? 10'd0 : cfg_trefipb - 10'd1;/interval_q <= cfg_trefipb;/
