G2: the restart synthesized and laid out for 1 GHz, scripts unchanged
=====================================================================

The first fix of the 1 GHz plan: the restart RTL synthesized with the 1 GHz
constraints and laid out with ``make eco REVISION=restart THREADS=4`` on
commit feda22c, whose flow scripts are release 1.1's (release 1.1's spare
rules, no delay cells). Only the grade changed: ``L1D_GRADE`` is ``1ghz`` for
synthesis, every repair and the own checks. Judged by the sign-off command's
timing group on signoff/wulfenite_l1d_1ghz.toml (``--only timing``).

::

    PASS  parasitics   3 of 3 items passed, 487 s
    PASS  electrical   13 of 13 items passed, 488 s
    PASS  slack        36 of 36 items passed, 489 s
    PASS  corners      11 of 11 items passed, 489 s
    PASS  exceptions, constrained, clocks, sdc (1,223 s)
    figures: period_ns=1 setup_slack_ns=0.027554 hold_slack_ns=0.00246

Synthesis at 1 GHz gave 41,977 cells (41,698 at 900 MHz) and 2.8% SLVT; the
routed layout has 51,948 instances with 1,982 spare and tie cells, 3.4% SLVT,
and 1,092 hold buffers. The worst path of each class at 1 GHz (excerpts in
runs/figures/g2/, from ``make worst-paths`` on this layout and the run's
extraction):

====================================== ============ ============ ============
class                                  G1 setup     G2 setup     G2 hold
====================================== ============ ============ ============
LSU request to macro pins              -8.4 ps      +28.7 ps     +2.5 ps
every path into macro pins             -8.7 ps      +28.7 ps     +2.5 ps
data macros to read-data flops         +115.7 ps    +182.0 ps    +203.8 ps
load-data out                          +86.6 ps     +88.4 ps     +54.4 ps
alias loop from reverse-index macros   -55.1 ps     +33.7 ps     +205.3 ps
TLB in                                 -20.8 ps     +27.6 ps     +15.9 ps
L2 in                                  +50.0 ps     +56.0 ps     +12.6 ps
L2 out                                 +121.1 ps    +114.2 ps    +67.0 ps
store merge into data macros           +192.7 ps    +215.9 ps    +207.9 ps
reset and clock phase in               -5.4 ps      +62.2 ps     +20.7 ps
clk to clk_axi                         +472.3 ps    +362.7 ps    +17.0 ps
clk_axi to clk                         +114.6 ps    +170.9 ps    +34.6 ps
forward leg                            +361.8 ps    +367.9 ps    +20.4 ps
====================================== ============ ============ ============

(The classes every path into macro pins, store merge, reset and clock phase
in, and the two crossings were added to ``make worst-paths`` after the design
review of the plan; G1 and G2 were read again with them. G1's reset class,
``rst_n`` to the load-data registers through the reset fan-out, is a fourth
class that misses at 1 GHz on the release layout.)

All four classes close with no script and no RTL changed. The TLB path still
carries two hold buffers (39.8 and 29.9 ps) ahead of its input buffer, which
drives seven loads, so the padding of the short branch still sits ahead of
the fork; the path closes on the compare and hit logic that synthesis
mapped anew for 1 GHz, and on its placement, not on less padding. The LSU
request path into the tag macros binds, as at 900 MHz: ``lsu_req_valid`` to
tag bank 1's ``ce_in`` through two hold buffers ahead of the input buffer and
one after the enable's AO221, with hold at FF 2.5 ps over its need. This run
decided that the grade needs no RTL change; it is not the production layout,
since its spares are placed by release 1.1's rules (run G5 and S14).
