s/hold_trfcpb <= (cfg_trfcpb == 7'd0) ? 7'd0 : cfg_trfcpb - 7'd1;/hold_trfcpb <= cfg_trfcpb + 7'd39;/
