s/\.hold  (hold_trcd),/.hold  ({1'b0, hold_trcd[4:0]}),/
