# The partitions' clock pins keep their hold uncertainty alone, as before version 1.3.
/^set_clock_uncertainty -setup [0-9.]* \[get_pins u_chan_\*\/clk\]/d
