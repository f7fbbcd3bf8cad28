/^ *DFFASRHQN[^ ]* \\u_mclk_reset_sync\./,/);/s/\.RESETN([^)]*)/.RESETN(1'b1)/
