S17 and S18: the compact layout signed off at 1 GHz and 900 MHz, recorded
=========================================================================

The compact layout of run K3, built with ``make eco REVISION=compact
THREADS=8`` from commit 91f5b12's scripts (section The compact derivative of
the specification), got the whole sign-off run with ``--record`` on
signoff/wulfenite_l1d_compact_1ghz.toml (S17, ``-j 14``) and then on
signoff/wulfenite_l1d_compact.toml (S18, ``-j 12``). Both configurations
hold the pin order equal to the base layout of S11 by their ``[frozen]``
table (``keep = ["pin_order"]``), which the sign-off command compared across
the two outlines, and check the outline goals of the derivative's limits.
The own checks, the worst paths at each grade and the views ran on the same
layout.

.. image:: images/k3_compact_routed.png

::

    PASS  frozen       1 of 1 items passed, 548 s
    PASS  slack        36 of 36 items passed, 450 s
    PASS  ir           2 of 2 items passed, 1349 s
    PASS  drc          3 of 3 items passed, 1688 s
    SIGNOFF PASS wulfenite_l1d_compact_1ghz: 30 passed; not applicable: antenna, levels, faults, record
    PASS  frozen       1 of 1 items passed, 401 s
    PASS  ir           2 of 2 items passed, 1498 s
    SIGNOFF PASS wulfenite_l1d_compact: 30 passed; not applicable: antenna, levels, faults, record
    PASS instance_count: 51950 instances, within 46800 to 57200 (planned 52000)
    PASS utilization: 59.99% (cells 7539 um2, macros 25472 um2, core 55029 um2), allowed 59 to 61%
    PASS pins: 925 pins on their edge, layer and position from the pin table
    PASS spare_cells: 1442 spares in 113 complete clusters, 2.87% of the logic cells, every kind within reach
    PASS clock_skew: skew at most 60 ps and insertion delay at most 400 ps on every clock

========================================= ================== ================== ==================
figure                                    production, S14    compact, S17       compact, S18
                                          (1 GHz)            (1 GHz)            (900 MHz)
========================================= ================== ================== ==================
die                                       359.856 x 183.060  336.258 x 170.100  as S17
                                          um, 65,875 um2     um, 57,197 um2
setup at SS, ``func``                     +4.4 ps            +24.2 ps           +63.2 ps
hold at FF, ``func`` and ``shift``        +4.8, +4.9 ps      +5.6, +5.6 ps      +5.6, +5.6 ps
setup at SS, ``shift``                    +4,478 ps          +4,476 ps          +4,476 ps
instances, spares and their ties apart    49,694 + 1,647     50,282 + 1,668     as S17
spare cells, tie cells, clusters          1,425, 222, 111    1,442, 226, 113    as S17
most spares in one 10 x 20 um bin         35                 37                 as S17
clusters with under 20 cells in 20 um     3                  0                  as S17
utilization                               51.95%             59.99%             as S17
cell area (sign-off's count)              7,266.2 um2        7,280.6 um2        as S17
synthesized cells                         41,953             41,953             as S17
power at TT on the workload               178.30 mW          178.35 mW          160.84 mW
static IR drop, VDD and VSS               1.74%, 1.88%       1.84%, 2.47%       1.66%, 2.23%
signal wire                               696,680 um         699,829 um         as S17
vias                                      643,437            643,853            as S17
SLVT share                                4.4%               5.2%               as S17
``clk`` skew, insertion                   40.1, 265.3 ps     28.9, 258.6 ps     as S17
mutants caught, all and control           29/30, 17/20       29/30, 17/20       29/30, 17/20
coverage, lines and branches              99.7%, 99.0%       99.7%, 99.0%       99.7%, 99.0%
========================================= ================== ================== ==================

Power and drop are estimates, since the SRAMs have a typical-only model. The
bench ran at each grade's period: throughput 100% on hits, load-to-use 5
cycles, 10 for a forwarded load. DRC found 0 violations beyond the stock
markers, and LVS traced every wire to the cells' pins. Both drops peak at the
same places at both grades, VDD at tag bank 0 and VSS at the data macros'
clock trunk beside the clock root (157.4, 47.5 um).

The worst path of each class (``make worst-paths REVISION=compact`` on S17's
extraction at 1 GHz, excerpts in runs/figures/compact/; the same at 900 MHz
with ``GRADE=900mhz``, excerpts in runs/figures/compact/900mhz/):

====================================== ============ ============ ============
class                                  setup at SS, setup at SS, hold at FF
                                       1 GHz        900 MHz
====================================== ============ ============ ============
LSU request to macro pins              +24.2 ps     +63.2 ps     +6.8 ps
every path into macro pins             +24.2 ps     +63.2 ps     +6.8 ps
data macros to read-data flops         +131.1 ps    +242.1 ps    +207.6 ps
load-data out                          +96.1 ps     +135.1 ps    +56.6 ps
alias loop from reverse-index macros   +47.2 ps     +158.2 ps    +201.3 ps
TLB in                                 +35.6 ps     +91.6 ps     +15.6 ps
L2 in                                  +74.4 ps     +141.4 ps    +5.6 ps
L2 out                                 +161.4 ps    +228.4 ps    +66.5 ps
AXI in                                 +550.7 ps    +662.7 ps    +28.2 ps
AXI out                                +762.9 ps    +874.9 ps    +56.2 ps
store merge into data macros           +201.2 ps    +312.2 ps    +207.6 ps
reset and clock phase in               +47.0 ps     +103.0 ps    +18.9 ps
clk to clk_axi                         +447.9 ps    +558.9 ps    +13.0 ps
clk_axi to clk                         +195.8 ps    +306.8 ps    +34.4 ps
forward leg                            +388.9 ps    +499.9 ps    +23.8 ps
====================================== ============ ============ ============

Hold does not depend on the period, so one FF column serves both grades.
Every class meets the project's target for a metal-only fix at 1 GHz, +20
ps of setup and +5 ps of hold. The tag macros take their clock +4.0 to +5.5
ps after the registers' late mean at SS and -0.8 to +0.9 ps from their late
mean at FF, and -27.9 to -29.2 ps and +18.8 to +20.5 ps
as a port's check takes them.
