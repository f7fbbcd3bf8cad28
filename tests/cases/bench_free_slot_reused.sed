s/\.bits  (free_q\[s\] \& ~({127'd0, slot_ready_q\[s\]} << slot_index_q\[s\])),/.bits  (free_q[s]),/
