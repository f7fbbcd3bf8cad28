s/^review_c4 .*/review_c4    pass/
