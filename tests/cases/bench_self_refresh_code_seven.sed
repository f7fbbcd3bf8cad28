/if (!row_busy \&\& all_closed \&\& all_refresh_ready)$/{
n
s/state_q <= SELF_REFRESH;/state_q <= state_t'(3'd7);/
}
