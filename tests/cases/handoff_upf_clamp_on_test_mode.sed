/u_cmd_3\.u_clamp\.g_bit\[10\]\.u_and /,/);/s/\.B([^)]*)/.B(test_mode)/
