S12: the restart revision with spare cells, recorded
====================================================

The restart was laid out again with ``make eco REVISION=restart THREADS=8``
from the same scripts as the base of S11, so its spare clusters follow its
own first placement by the same rule. The whole sign-off ran with
``--record`` on signoff/wulfenite_l1d_restart.toml, whose ``[frozen]`` table
now compares outline, pins and pin order with the base layout of S11. The own
checks and the worst paths ran on the same layout.

::

    PASS  slack        36 of 36 items passed, 338 s
    PASS  frozen       3 of 3 items passed, 349 s
    SIGNOFF PASS wulfenite_l1d_restart: 30 passed; not applicable: antenna, levels, faults, record
    PASS instance_count: 52324 instances, within 46800 to 57200 (planned 52000)
    PASS utilization: 52.00% (cells 7574 um2, macros 25472 um2, core 63549 um2), allowed 51 to 53%
    PASS ties: every tie cell has a load
    PASS spare_cells: 1696 spares in 129 complete clusters, 3.37% of the logic cells, every kind within reach

========================================= ================ ================
figure                                    S9 (release 1.0) S12
========================================= ================ ================
instances, spares and their ties apart    49,740           50,370 + 1,954
spare cells, tie cells, clusters          none             1,696, 258, 129
utilization                               51.68%           52.00%
cell area (sign-off's count)              7,095.0 um2      7,301.8 um2
setup at SS, ``func``                     +52.2 ps         +30.6 ps
hold at FF, ``func`` and ``shift``        +5.2, +5.2 ps    +12.0, +9.3 ps
power at TT on the workload               160.80 mW        161.17 mW
leakage at TT                             3.106 mW         3.124 mW
static IR drop, VDD and VSS               1.58%, 1.70%     1.58%, 1.70%
signal wire                               702,008 um       701,125 um
vias                                      622,804          634,562
SLVT share                                0.8%             3.4%
``clk`` skew, insertion                   26.2, 264.3 ps   29.4, 260.9 ps
mutants caught, all and control           28/30, 17/20     29/30, 17/20
coverage, lines and branches              99.7%, 99.0%     99.7%, 99.0%
========================================= ================ ================

The 1.0 column is the release run S10, which gave the S9 figures. The spare
check's largest distance from a control-unit cell to the nearest unused
spare is 19.0 to 21.1 um for the gate kinds and the registers and 44.5 um for
the clock gate. Power and drop are estimates, since the SRAMs have a
typical-only model.

The worst path of each class (``make worst-paths REVISION=restart``, on
sign-off's extraction; the excerpts are in runs/figures/restart/):

====================================== ============= ===========
class                                  setup at SS   hold at FF
====================================== ============= ===========
LSU request to macro pins              +30.6 ps      +17.8 ps
data macros to read-data flops         +226.7 ps     +209.7 ps
load-data out                          +125.6 ps     +56.7 ps
alias loop from the reverse-index      +55.9 ps      +196.2 ps
macros
TLB in                                 +35.2 ps      +20.7 ps
L2 in                                  +117.0 ps     +16.4 ps
L2 out                                 +188.1 ps     +66.7 ps
AXI in                                 +585.8 ps     +26.3 ps
AXI out                                +876.0 ps     +54.1 ps
forward leg, entries to load-data      +472.8 ps     +26.0 ps
flops
====================================== ============= ===========

Setup fell by 21.6 ps against S9, and the binding path moved from
``lsu_req_valid`` into a tag macro's chip enable to ``lsu_req_vaddr[13]``
into ``tag_array.bank[3]`` ``addr_in[7]``, as in the base::

    == LSU request to macro pins, setup at SS, slack +30.6 ps
            262.1  262.1   clock network delay (propagated)
            722.0  984.1 v input external delay
         1   15.9  999.9 v lsu_req_vaddr[13] (in)
         2   27.3 1027.3 v input310/Y (BUFx2_ASAP7_75t_SL)
         1   42.3 1069.6 v hold12251/Y (BUFx4_ASAP7_75t_R)
         1   40.8 1110.3 v hold12252/Y (BUFx4_ASAP7_75t_R)
         1   30.3 1140.6 v hold13462/Y (BUFx2_ASAP7_75t_R)
         4   79.1 1219.8 v _44024_/Y (AO21x2_ASAP7_75t_L)
              8.4 1228.1 v tag_array.bank[3].ram.ram/addr_in[7] (fakeram7_256x34)
           1111.0 1111.0   clock clk (rise edge)
            230.8 1341.8   clock network delay (propagated)
            -33.0 1308.8   clock uncertainty
            -50.0 1258.8   library setup time
                   30.6   slack (MET)

Three hold buffers take 113.4 ps of the 306 ps that the LSU's budget, the
uncertainty and the macro's setup leave. They pad hold at FF for the macros'
50 ps address hold, as in the base (S11), and the class still has +17.8 ps of
hold at FF, above the flow's 10 ps repair margin, so the padding overshoots by
the coarse steps of the BUFx2 and BUFx4 that repair may use. The alias loop
lost 58 ps against S9 and is now the third class. Finer hold padding is what
would be tried next, as for the base. The spares take no part in these paths;
the layout around them differs, and where the hold buffers fell differs with
it.

.. image:: images/s12_restart_routed.png
