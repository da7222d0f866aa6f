s/end else if (decide_wait & (decide_buffer == 4'(index))) begin/end else if (decide_wait \& (decide_buffer == 4'(index)) \& (index != 0)) begin/
