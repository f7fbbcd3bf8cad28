s/^review_d1 .*/review_d1    fail  review_d1: a write phase started by the watermark issued [0-9]+ WR/
