F4 to E4: outline at 51% and the base for sign-off
==================================================

R2 ended at 48% utilization on the die of 359.856 x 188.190 um. The width is
set by the data row (267.5 um of macros and 88 um of channels), so the core
was cut to 644 rows (173.88 um), giving a die of 359.856 x 178.200 um
(core 355.536 x 173.880 um, aspect 2.02). The power grid's bump rows moved
with it (y = 14.1 + 50 i um) and the sign-off power sources were written
again from the grid script.

On that outline (F4) the clock-pin slew of one register-tree leaf was 84.9 ps
at TT against the limit of 60 ps, because two tag macros (25 fF each) hung on
it. F5 gives every tag and reverse-index macro clock pin a BUFx12f of its own
from the net above its nearest leaf, which lands them 5 to 9 ps before the
register mean. E4 is the scripted ECO on F5's routed database. It found
nothing to fix, so its database equals the finished layout.

================================ ===================================================
figure                           E4
================================ ===================================================
setup WNS, SS                    +35.45 ps ``func``, +4,418 ps ``shift``, TNS 0
hold WNS, FF                     +8.63 ps ``func``, +6.03 ps ``shift``
hold cells                       813 (9,410 in C0)
global-route overflow            1 track on 1 gcell edge over the reserved capacity,
                                 none over the real capacity
router DRC                       0
cell area, cells and macros      31,544 um2
utilization                      51.03% (6,072 um2 of cells and taps, 25,472 um2 of
                                 macros, 61,821 um2 of core)
instances                        41,568
clock skew, insertion ``clk``    34.9 ps, 252.3 ps
data macro clock lead            20 to 26 ps before the register mean
SLVT share                       2.4%
================================ ===================================================

These are the flow's own figures, on OpenRCX extraction. The sign-off
command read the same layout (``--only`` slack, clocks, electrical, routing,
placement, parasitics, antenna, grid and macros) at +37.9 ps of setup at SS
and +5.25 ps of hold at FF in ``shift``, and passed every item of those
checks. Its clock-pin slew at TT was at most 39.0 ps. DRC was not part of
that run.

.. image:: images/e4_routed.png
