s/^review_c3 .*/review_c3    pass/
