s/^\(    \.rd_credit  *\)(rd_credit_q),/\1(rd_credit),/
