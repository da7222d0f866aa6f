/^      last_victim\[1\] <= 1'b0;$/d
