s/else if (insert_new || pick || !open_q\[i\])/else if (1'b1)/
