s/fill_free\[index\] = fill_done\[index\] & (~fill_waiter\[index\] |/fill_free[index] = fill_done[index] \& (((index == 2) ? fill_waiter[index] : ~fill_waiter[index]) |/
