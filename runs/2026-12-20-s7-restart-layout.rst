S7: the restart revision laid out in the base's outline and pins
================================================================

The restart revision (``EARLY_RESTART`` = 1) was synthesized from
design_restart.json and laid out with ``make eco REVISION=restart`` in
build/restart/, from the base's floorplan, pin table, grid, clock and scan
scripts, unchanged. Three layouts were made and judged at global route and
with sign-off's ``--only`` checks before the whole run.

============================== ============== ============== ==============
figure                         L1             L2             L3
============================== ============== ============== ==============
RTL                            c17a55b        6c90839        6c90839
synthesized cells              41,546         41,698         41,698
setup at global route (flow)   +7.2 ps        +37.3 ps       n.m.
router DRC                     0              0              0
instances (own script)         49,576         50,248         49,740
utilization (own script)       51.65%         51.72%         51.68%
``clk`` skew (own script)      32.9 ps        n.m.           26.2 ps
setup at SS (sign-off)         passed         n.m.           +52.2 ps
hold at FF (sign-off)          passed         n.m.           +5.2 ps
port buffers (sign-off)        5 missing      5 missing      all present
frozen pins and outline        passed         n.m.           passed
============================== ============== ============== ==============

L1 already met timing and kept the base's pins, pin order and outline by the
``[frozen]`` check, but sign-off's electrical check found five
``l2_fill_data`` inputs that met logic without a buffer. Timing-driven global
placement had replaced their port buffers by inverter pairs, and setup repair
after the clock tree folded the first inverter into an AO22 behind it. L2
carried the two RTL fixes and kept the port buffers from repair, but five
other fill-data ports then reached an inverter directly, which sign-off does
not count as a buffer. From L3 on, flow/cts_port_buffers.tcl puts a buffer
back on every port whose net reaches anything but one buffer before the
repair after the tree (26 in the restart, 3 in the base) and keeps every port
buffer out of the repair's reach.

::

    PASS  frozen       3 of 3 items passed, 302 s
    PASS  electrical   13 of 13 items passed, 643 s
    PASS  slack        36 of 36 items passed, 644 s
    figures: period_ns=1.111 setup_slack_ns=0.052195 hold_slack_ns=0.005187

Global routing of L3 left one track of overflow on one gcell edge, as in the
base, and detailed routing no violation, so the 256 beat bits that run from
the channels to the pending-load entries found room (review row R5). The
restart adds about 7.5% to the routed instances (49,740 against the base's
47,038 in S8) and 0.6 points of utilization. The worst path of each class, on
sign-off's extraction of L3 (``make worst-paths REVISION=restart``):

====================================== ============= ===========
class                                  setup at SS   hold at FF
====================================== ============= ===========
LSU request to macro pins              +52.2 ps      +5.2 ps
data macros to read-data flops         +201.6 ps     +213.9 ps
load-data out                          +111.9 ps     +55.5 ps
alias loop from the reverse-index      +113.9 ps     +204.4 ps
macros
TLB in                                 +61.9 ps      +11.4 ps
L2 in                                  +74.5 ps      +16.9 ps
L2 out                                 +160.1 ps     +67.9 ps
AXI in                                 +618.4 ps     +26.6 ps
AXI out                                +878.7 ps     +55.5 ps
forward leg (pending-load entries to   +449.1 ps     +25.1 ps
the load-data flops)
====================================== ============= ===========

The forward leg is far from binding: its worst setup path starts at an
entry's buffer number, runs through the wake-up compare and the send choice
and ends at load-data bit 63. What limits the revision is the same as in the
base, the LSU request into the tag macros' chip-enable and address pins at
both corners. The sign-off run of this layout is S9.

.. image:: images/s7_restart_routed.png
