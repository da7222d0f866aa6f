s/assign victim_valid = (state == EVICT) & (pending != 4'd0);/assign victim_valid = pending != 4'd0;/
