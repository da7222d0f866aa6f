S8: the base revision from the final RTL, recorded
==================================================

Two changes after S5 touched the base. The RTL no longer ends a way-disable
walk when an AXI reset withdraws its mask (a cancelled walk could leave a
line without its reverse-index entry and lose a store), and the flow puts a
buffer back on every port that placement left without one (three in the
base). The base was synthesized and laid out again with ``make eco`` and the
whole sign-off ran with ``--record``, so that the make signoff of both
revisions compares with these figures. The own checks and the worst paths ran
on the same layout afterwards.

::

    PASS  slack        36 of 36 items passed, 532 s
    PASS  coverage     3 of 3 items passed, 1389 s
    PASS  ir           2 of 2 items passed, 2021 s
    PASS  mutants      2 of 2 items passed, 3395 s
    PASS  drc          3 of 3 items passed, 3506 s
    SIGNOFF PASS wulfenite_l1d: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS instance_count: 47038 instances, within 43200 to 52800 (planned 48000)
    PASS utilization: 51.07% (cells 6984 um2, macros 25472 um2, core 63549 um2), allowed 50 to 52%
    PASS chains: 8 chains of 998 998 998 998 997 997 997 997 flops
    PASS scan_shift: 8 chains shifted, every bit as expected

======================================= ================ ================
figure                                  S5               S8
======================================= ================ ================
synthesized cells (sign-off's count)    38,679           39,520
setup at SS, ``func``                   +44.6 ps         +40.5 ps
hold at FF, ``func`` and ``shift``      +8.5, +8.42 ps   +11.0, +6.2 ps
power at TT on the workload             160.7 mW         160.4 mW
static IR drop                          1.96%            1.69%
signal wire                             656,688 um       649,245 um
instances                               46,762           47,038
utilization                             51.02%           51.07%
SLVT share                              3.1%             2.0%
``clk`` skew, insertion                 23.9, 252.9 ps   32.7, 252.0 ps
mutants caught, all and control         27/30, 17/20     27/30, 17/20
======================================= ================ ================

The drop of S5 was read with the stale supply points (S6), the one of S8 at
the bumps. Power and drop are estimates, since the SRAMs have a typical-only
model. The worst path of each class (``make worst-paths``, on sign-off's
extraction):

====================================== ============= ===========
class                                  setup at SS   hold at FF
====================================== ============= ===========
LSU request to macro pins              +40.5 ps      +14.0 ps
data macros to read-data flops         +263.6 ps     +206.2 ps
load-data out                          +149.2 ps     +55.4 ps
alias loop from the reverse-index      +96.2 ps      +199.4 ps
macros
TLB in                                 +41.1 ps      +13.2 ps
L2 in                                  +108.0 ps     +16.4 ps
L2 out                                 +204.9 ps     +69.2 ps
AXI in                                 +640.3 ps     +26.6 ps
AXI out                                +864.2 ps     +56.0 ps
====================================== ============= ===========

The worst setup path is the LSU request into the tag macros' address pins
(``lsu_req_vaddr[12]`` to ``tag_array.bank[3].ram.ram``), which has the
budget's 722 ps outside and the macros' 10% derate inside. The worst hold
paths are ``pipeline.a_data`` bit to bit in ``func`` (+11.0 ps) and, in
``shift``, the input ``axi_bready`` into ``regs.axi_bvalid`` (+6.2 ps), both
repaired to the flow's 10 ps margin at the flow's extraction.

.. image:: images/s8_base_routed.png
