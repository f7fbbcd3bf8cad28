s/\.hold  (hold_trrd_l),/.hold  ({1'b0, hold_trrd_l[2:0]}),/
