s/assign write_done = write_pick_q;/assign write_done = write_done_q;/
