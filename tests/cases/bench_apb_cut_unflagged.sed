s/if (req && !link_sync) begin/if (1'b0) begin/
