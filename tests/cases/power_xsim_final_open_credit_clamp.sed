/u_cmd_5\.u_clamp\.g_bit\[2\]\.u_and /,/);/s/\.B([^)]*)/.B(1'b1)/
