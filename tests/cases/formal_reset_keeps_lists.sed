/if (reset) begin/,/end else begin/s/\(valid_q\|open_q\)\[i\] <= 1'b0;/\1[i] <= \1[i];/
s/state_q <= EXIT_SELF_REFRESH;/state_q <= state_q;/
