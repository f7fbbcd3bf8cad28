s/^module mcs_reset_sync (/module mcs_reset_sync #(parameter bit SHORT = 1'b0) (/
s/release_n <= meta;/release_n <= meta | SHORT;/
s/mcs_reset_sync u_pclk_reset_sync (/mcs_reset_sync #(.SHORT(1'b1)) u_pclk_reset_sync (/
