P1: first placement, alias loop over budget
===========================================

An early netlist (LINE_BUFFERS = 4, about 40,000 cells) was placed on the first
floorplan (359.9 x 180.1 um) with the clock at 1.111 ns and ideal clocks.
Placed timing at SS in ``func`` missed by 101 ps on 51 endpoints, and every
one of them started at the reverse-index macros' read data: the enables and
write data of the reverse-index macros, the same-set stall counter, the
victim-line registers of the miss unit and the flush walk's pending bits.

The one-cycle alias loop then ran from the macro output through the 30-bit
compares, the way choice and the victim selection before it reached the
macro enables. The RTL was restructured so that the reverse-index result only
selects among holds and grants computed from registers in the cycle before,
and the way choice and victim bookkeeping moved to the following cycle, which
the plan allows because only the stall of a following miss must be decided
in the loop.

======================= ================ ================
figure                  P1 (before)      P2 (after)
======================= ================ ================
netlist cells           about 40,000     38,895
placed WNS, ``func``    -101 ps          +27.6 ps
failing endpoints       51               0
reverse-index loop      -101 ps          +75 ps (after the tree)
======================= ================ ================

Parasitics were estimated from placement. Hold was not judged in P1.
