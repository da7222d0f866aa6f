P2: placement and clock tree at four line buffers, and the line-buffer count
============================================================================

The netlist of 38,834 cells (LINE_BUFFERS = 4, 7,979 registers) went through
floorplan, scan swap and stitching, placement, the clock tree and timing and
hold repair on the die of 359.9 x 188.2 um. After the tree, setup at SS in
``func`` was met by 0.5 ps, and hold at FF missed by 2.0 ps in ``func`` and
4.4 ps in ``shift``. On the netlist just before (38,895 cells) the tree had
left setup 3.6 ps short on ``lsu_req_vaddr`` to the tag macros' address,
where three hold buffers and the AO222 that drives all four tag macros take
most of the 301 ps.

Hold repair at FF added about 9,400 buffers, nearly all on SRAM write-data and
address pins, which need 50 ps of hold. The instance count (placed cells and
macros, without taps) grew from 38,834 after synthesis to 45,108 after
placement and 54,942 after the tree and its repair.

The line-buffer count was set from these figures. Placement added 16% to the
synthesized count and the tree with hold repair added about 9,800 instances
that do not depend on the buffer count. Synthesis of the same RTL at each
count gave:

============ ================= ==================
LINE_BUFFERS synthesized cells expected instances
============ ================= ==================
2            28,532            about 43,000
3            35,034            about 50,500
4            38,834            54,942 (measured)
5            44,601            about 61,700
6            49,280            about 67,100
============ ================= ==================

Three comes nearest the planned 48,000 and was chosen. The next run (C2)
removed nearly all of the hold padding by clocking the data macros early, so
the count at three buffers fell to about 41,000 after the tree. The count
was set once and stays at three. The shortfall is listed as an open item.

======================= ============
figure, after the tree  value
======================= ============
setup WNS, ``func``     +0.5 ps
setup TNS, ``func``     0
hold WNS, ``func``      -2.0 ps
hold WNS, ``shift``     -4.4 ps
hold buffers            about 9,400
instances               54,942
utilization             50.6%
======================= ============

Parasitics were estimated from placement. Nothing was routed.
