G3: hold repair with the kit's delay cells
==========================================

The platform's don't-use patterns (``*xp*``) bar the kit's delay cells
HB1xp67 to HB4xp67 from every repair, for congestion. G3 frees them for hold
repair alone: G2's flow with ``HOLD_DELAY_CELLS`` set to the four cells in all
thresholds, so that the clock-tree step repairs setup first, then hold with
the delay cells free, and the ECO stage's hold repair likewise
(flow/cts_post.tcl, flow/eco.tcl). Layout with ``make eco REVISION=restart
THREADS=4`` in a build folder of its own; sign-off's ``slack`` check on a copy
of signoff/wulfenite_l1d_1ghz.toml naming that folder.

::

    PASS  slack        36 of 36 items passed, 465 s
    figures: period_ns=1 setup_slack_ns=0.010885 hold_slack_ns=0.003108

============================================ ============ ============
figure                                       G2           G3
============================================ ============ ============
setup at SS, 1 GHz                           +27.6 ps     +10.9 ps
hold at FF                                   +2.5 ps      +3.1 ps
hold buffers inserted by the clock-tree step 345          283
delay cells in the routed layout             0            287 (216 HB1xp67)
hold buffers and delay cells in the layout   1,092        1,000
LSU request to macro pins, setup             +28.7 ps     +10.9 ps
TLB in, setup                                +27.6 ps     +41.9 ps
alias loop, setup                            +33.7 ps     +33.8 ps
============================================ ============ ============

The binding LSU request path (excerpt in runs/figures/g3/) now runs through an
HB1xp67 (48.0 ps at SS) where G2 had a BUFx2 (44.6 ps), and the AO221 behind
it slows from 50.5 to 58.7 ps on the delay cell's weak output. The delay cells
on the same class's hold paths at FF take 11.6 and 12.6 ps, so a picosecond of
hold bought with HB1xp67 costs about four at SS, against about 2.3 with the
BUFx2 hold buffers (28.9 ps at SS, 12 to 14 ps at FF on the same paths). The
numbers come from different instances of the two cells on the same class of
paths, not from one instance timed at both corners.

Decision: hold repair does not use the delay cells. On the paths that bind
the grade, hold at FF and setup at SS meet on the same wires, and the delay
cells spend more setup for each picosecond of hold than the buffers do. The
setting stays in the flow, set by no grade, so that the run can be repeated.
The TLB class gained 14 ps in this layout, which is within the spread of
placement between runs (G2 to S14 move single classes by 10 to 25 ps with no
change to the repair), and is not counted for the delay cells.
