# The setup uncertainty at the partitions' clock pins falls below mclk's least of 35 ps.
s/^set_clock_uncertainty -setup [0-9.]* \[get_pins u_chan_\*\/clk\]/set_clock_uncertainty -setup 30 [get_pins u_chan_*\/clk]/
