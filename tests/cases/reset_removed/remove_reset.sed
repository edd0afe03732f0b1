/^ *ready_intervals <= 5'd0;$/d
