S11: the base revision with spare cells, recorded
=================================================

Release 1.0 carried no spare cells, so any logic fix after tape-out would
have needed every mask again. The flow now places spare clusters from the
first global placement (section Spare cells and metal-only changes of the
specification) and no longer leaves the eight tie cells of the scan outputs
without a load. The base was laid out again with ``make eco THREADS=8`` from
the unchanged netlist and the whole sign-off ran with ``--record``. The own
checks and the worst paths then ran on the same layout.

Three placements of the spares were built before this one, each judged on the
routed layout by the spare check. Clusters only where the first placement had
logic left a control register's ``D`` driver 42 um from the nearest spare
gate, because timing-driven placement moved it into a bin that the first
placement left empty. A clock gate in every fourth control cluster, or in a
control cluster with none within 36 um, left the register block 74 to 124 um
from the nearest spare clock gate (restart and base). Clusters over the whole
core, control clusters doubled, and a clock gate in any cluster with none
within 48 um gave the figures below.

::

    PASS  slack        36 of 36 items passed, 469 s
    PASS  ir           2 of 2 items passed, 1753 s
    SIGNOFF PASS wulfenite_l1d: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS instance_count: 48779 instances, within 43200 to 52800 (planned 48000)
    PASS utilization: 51.44% (cells 7216 um2, macros 25472 um2, core 63549 um2), allowed 50 to 52%
    PASS ties: every tie cell has a load
    PASS spare_cells: 1704 spares in 130 complete clusters, 3.64% of the logic cells, every kind within reach

========================================= ================ ================
figure                                    S8 (release 1.0) S11
========================================= ================ ================
instances, spares and their ties apart    47,038           46,815 + 1,964
spare cells, tie cells, clusters          none             1,704, 260, 130
utilization                               51.07%           51.44%
cell area (sign-off's count)              6,711.5 um2      6,943.5 um2
setup at SS, ``func``                     +40.5 ps         +33.5 ps
hold at FF, ``func`` and ``shift``        +11.0, +6.2 ps   +12.45, +12.45 ps
power at TT on the workload               160.35 mW        160.25 mW
leakage at TT                             3.115 mW         3.108 mW
static IR drop, VDD and VSS               1.58%, 1.69%     1.56%, 1.70%
signal wire                               649,245 um       659,884 um
vias                                      576,864          588,605
SLVT share                                2.0%             1.1%
``clk`` skew, insertion                   32.7, 252.0 ps   29.3, 257.8 ps
mutants caught, all and control           28/30, 17/20     28/30, 17/20
coverage, lines and branches              99.6%, 99.0%     99.6%, 99.0%
========================================= ================ ================

The instance count of S11 includes the spares and the 260 tie cells that
hold them. The eight unloaded tie cells of S8 are gone, and the layout check
now fails on any tie cell without a load (it fails on the S8 layout). Power,
leakage and drop are estimates, since the SRAMs have a typical-only model;
spares only leak, with every input tied low. The spare check's largest
distance from a control-unit cell to the nearest unused spare is 12.9 to
15.1 um for the gate kinds and the registers and 43.2 um for the clock gate.

The worst path of each class (``make worst-paths``, on sign-off's
extraction; the excerpts are runs/figures/worst_paths_SS.txt and
worst_paths_FF.txt):

====================================== ============= ===========
class                                  setup at SS   hold at FF
====================================== ============= ===========
LSU request to macro pins              +33.5 ps      +12.7 ps
data macros to read-data flops         +199.9 ps     +207.1 ps
load-data out                          +154.3 ps     +51.7 ps
alias loop from the reverse-index      +85.1 ps      +206.9 ps
macros
TLB in                                 +40.1 ps      +15.9 ps
L2 in                                  +88.8 ps      +18.6 ps
L2 out                                 +160.5 ps     +68.5 ps
AXI in                                 +650.1 ps     +30.2 ps
AXI out                                +870.3 ps     +56.7 ps
====================================== ============= ===========

The binding path is again the LSU request into a tag macro, now
``lsu_req_vaddr[13]`` into ``tag_array.bank[3]`` ``addr_in[7]``::

    == LSU request to macro pins, setup at SS, slack +33.5 ps
            260.6  260.6   clock network delay (propagated)
            722.0  982.6 ^ input external delay
         1   22.3 1005.0 ^ lsu_req_vaddr[13] (in)
         2   23.7 1028.7 ^ input368/Y (BUFx3_ASAP7_75t_SL)
              5.6          1 smaller stage
         1   45.1 1079.4 v _41872_/Y (OA332x1_ASAP7_75t_L)
         1   43.0 1122.4 v hold10325/Y (BUFx4_ASAP7_75t_R)
         1   43.2 1165.6 v hold10326/Y (BUFx4_ASAP7_75t_R)
         4   42.0 1207.6 ^ _41873_/Y (INVx3_ASAP7_75t_SL)
              8.0 1215.6 ^ tag_array.bank[3].ram.ram/addr_in[7] (fakeram7_256x34)
           1111.0 1111.0   clock clk (rise edge)
            221.0 1332.0   clock network delay (propagated)
            -33.0 1299.0   clock uncertainty
            -50.0 1249.0   library setup time
                   33.5   slack (MET)

What limits it is the same as in S8. The LSU keeps 722 ps of the cycle,
uncertainty and the macro's setup take 83 ps, and of the 306 ps left the
clock terms take 39.6 ps and the two hold buffers 86.2 ps. The buffers are
there for hold at FF. The macros' address pins need 50 ps of hold in their
only view, uncertainty adds 8 ps and an LSU input may change 0 ps after the
mean clock arrival. On S8's path to bank 0 that meant about 73 ps from the
port at FF, where the unpadded path took about 64 ps. Hold does not bind at
SS (+95.7 ps on S8's path). On S8 the 38.3 ps between the launch and the
macro clock was mostly the 5% derate on the two clock paths: the tag macros
were clocked 4 to 7 ps before the registers' mean at both corners, and a path
launched from a port gets no credit for the clock path that it shares with
the macro. These S8 figures come from timer sessions on that layout; they
were not measured again on S11.

On release 1.0's layout (S8), taking one hold buffer out of
``lsu_req_vaddr[12]`` in the timer gave that path +33.6 ps at SS and left
bank 0 at +7.6 ps of hold at FF, under the flow's 10 ps repair margin, and
taking both out failed hold (-9.0 ps). The block would gain under a
picosecond, because TLB in is next. Clocking the tag macros later gains about
2 ps of setup at SS for each ps at FF but costs the same hold on every path
into them, of which about 4 ps is free. What would be tried next is finer
hold padding: the kit's small delay cells are barred by the don't-use list,
so repair pads in steps of 11 to 23 ps at FF, and padding sized to the
margin, with the LSU request and TLB page moved together, would lift both
classes. The worst hold paths are a scan path from ``flush.tags[102]`` to
``flush.tags[0]`` (+12.45 ps in both modes).

.. image:: images/s11_base_routed.png
