s/\.Y(chan_iso_n)/.Y(chan_iso_n_unused)/
/^endmodule/i\
 BUFx2_ASAP7_75t_L isolation_with_clock (.A(chan_clock_enable), .Y(chan_iso_n));
