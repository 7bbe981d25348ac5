/u_reset_sync\.u_sync\.first_stage/,/);/ s/\.D([^)]*)/.D(1'b1)/
