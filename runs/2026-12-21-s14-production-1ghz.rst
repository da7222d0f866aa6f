S14: the production layout at 1 GHz, recorded
=============================================

The production revision laid out for the 1 GHz grade from commit 9e992c1's
scripts with ``make eco REVISION=restart THREADS=8``: synthesis and every
repair at 1 GHz, the spares by the 1 GHz rules (section The 1 GHz grade of
the specification), no delay cells. The whole sign-off ran with ``--record``
on signoff/wulfenite_l1d_1ghz.toml (``-j 12``), whose ``[frozen]`` table holds
outline, pins and pin order equal to the base layout of S11. The own checks
and the worst paths ran on the same layout; run S15 signs it off at 900 MHz.

.. image:: images/s14_production_1ghz_routed.png

::

    PASS  frozen       3 of 3 items passed, 330 s
    PASS  bench        15 of 15 items passed, 337 s
    PASS  slack        36 of 36 items passed, 363 s
    PASS  ir           2 of 2 items passed, 1580 s
    PASS  mutants      2 of 2 items passed, 1822 s
    PASS  drc          3 of 3 items passed, 2012 s
    SIGNOFF PASS wulfenite_l1d_1ghz: 30 passed; not applicable: antenna, levels, faults, record
    PASS instance_count: 51341 instances, within 46800 to 57200 (planned 52000)
    PASS utilization: 51.95% (cells 7539 um2, macros 25472 um2, core 63549 um2), allowed 51 to 53%
    PASS spare_cells: 1425 spares in 111 complete clusters, 2.87% of the logic cells, every kind within reach
    PASS clock_skew: skew at most 60 ps and insertion delay at most 400 ps on every clock

========================================= ================== ==================
figure                                    S12 (release 1.1,  S14 (1 GHz)
                                          900 MHz)
========================================= ================== ==================
core clock                                1.111 ns           1.000 ns
setup at SS, ``func``                     +30.6 ps           +4.4 ps
hold at FF, ``func`` and ``shift``        +12.0, +9.3 ps     +4.8, +4.9 ps
setup at SS, ``shift``                    +4,450 ps          +4,478 ps
instances, spares and their ties apart    50,370 + 1,954     49,694 + 1,647
spare cells, tie cells, clusters          1,696, 258, 129    1,425, 222, 111
most spares in one 10 x 20 um bin         65                 35
clusters with under 20 cells in 20 um     22                 3
utilization                               52.00%             51.95%
cell area (sign-off's count)              7,301.8 um2        7,266.2 um2
synthesized cells                         41,674             41,953
power at TT on the workload               161.17 mW          178.30 mW
static IR drop, VDD and VSS               1.58%, 1.70%       1.74%, 1.88%
signal wire                               701,125 um         696,680 um
vias                                      634,562            643,437
SLVT share                                3.4%               4.4%
``clk`` skew, insertion                   29.4, 260.9 ps     40.1, 265.3 ps
mutants caught, all and control           29/30, 17/20       29/30, 17/20
coverage, lines and branches              99.7%, 99.0%       99.7%, 99.0%
========================================= ================== ==================

Power and drop are estimates, since the SRAMs have a typical-only model; the
macros' powers are the 1 GHz grade's (84.4 mW at full rate, against 76 mW).
The bench ran at 1.000 ns: throughput 100% on hits, load-to-use 5 cycles,
10 for a forwarded load. DRC found 0 violations beyond the stock markers.

The worst path of each class (``make worst-paths REVISION=restart`` on this
run's extraction; excerpts in runs/figures/restart/, timed at 1 GHz):

====================================== ============= ===========
class                                  setup at SS   hold at FF
====================================== ============= ===========
LSU request to macro pins              +4.4 ps       +4.8 ps
every path into macro pins             +4.4 ps       +4.8 ps
data macros to read-data flops         +169.9 ps     +209.3 ps
load-data out                          +90.0 ps      +55.4 ps
alias loop from reverse-index macros   +59.0 ps      +198.2 ps
TLB in                                 +36.5 ps      +21.1 ps
L2 in                                  +76.7 ps      +14.2 ps
L2 out                                 +140.3 ps     +68.8 ps
AXI in                                 +547.5 ps     +30.4 ps
AXI out                                +782.7 ps     +54.5 ps
store merge into data macros           +224.5 ps     +212.2 ps
reset and clock phase in               +41.1 ps      +25.6 ps
clk to clk_axi                         +403.5 ps     +15.1 ps
clk_axi to clk                         +138.3 ps     +36.2 ps
forward leg                            +399.9 ps     +16.4 ps
====================================== ============= ===========

The binding path is ``lsu_req_vaddr[10]`` into tag bank 1's ``addr_in[4]``
through five hold buffers (33.1 to 39.4 ps each at SS) and the address
buffer, and its hold twin ``lsu_req_vaddr[7]`` into bank 2 has 4.8 ps at FF.
The tag macros take their clock 25.5 ps after the registers' mean at FF and
37.3 ps before it at SS, so the request needs about 83 ps at FF and may take
about 230 ps at SS; the padding costs about 2.3 ps at SS for each ps at FF.
What would be tried next, if a margin were wanted: padding taken back after
routing, where it has hold to spare on a path without setup slack (G6's ECO
setup margin failed since the hold repair after it padded again), or a tag
macro clock that arrives nearer the mean at FF.
