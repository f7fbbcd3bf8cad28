# The partition's clock port is cut from its tree, so that no register has an mclk arrival.
[[ord::get_db_block] findBTerm clk] disconnect
