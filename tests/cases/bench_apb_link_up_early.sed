s/if (quiet == QUIET) link_up <= 1'b1;/if (!req_sync) link_up <= 1'b1;/
