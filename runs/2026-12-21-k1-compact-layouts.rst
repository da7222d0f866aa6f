K1 to K3: the compact layout, from the first floorplan to the tag macros' clock
===============================================================================

Each run is ``make eco REVISION=compact THREADS=8`` on the compact revision
(specification, section The compact derivative): the production netlist,
synthesized for 1 GHz, in the 336.258 x 170.100 um die, with the production
layout's spare rules and the tag and reverse-index macros' buffers sized at
the clock tree so that each macro takes its clock with the registers' mean
at both corners. K1 was built in the revision's folder, K2 in one of its
own. Each was judged at global route with the congestion map read, and timed
by sign-off's ``slack`` check on a copy of
signoff/wulfenite_l1d_compact_1ghz.toml naming its layout (1 GHz), with the
worst path of each class from ``make worst-paths`` on that check's
extraction (excerpts in runs/figures/k1/ and runs/figures/k2/).

K1: the plan as written
-----------------------

The tag cluster centred a quarter of the core height up, 19.3 um below the
data row; the ECO stage at its own margins (setup 0, hold 3 ps on the flow's
extraction). Global routing ended with 5 gcell edges over the adjusted
capacity by one track each, all horizontal, at x 124 and 199 to 200 um and
y 69 to 79 um, in the band between the cluster and the data row; the
tightest area (192.7, 85.5) was at 120% of what detailed routing can fill,
and 4.9% of the die stood above 100%.

.. image:: images/k1_compact_congestion.png

The map shows why: every east-west wire of the block's middle (read data
from the outer channels to the load-data logic at the south centre, store
data to the channels, the line buffers) passes the cluster in that band,
since the placer packs the logic into the middle third of the core and
leaves its west and east parts almost empty. Detailed routing still ended
with no violation, and sign-off's slack check read setup +7.0 ps and hold
+12.4 ps.

K2: the cluster lower, and the ECO stage to the target
------------------------------------------------------

Two changes, each at its cause: the cluster 12 um above the core's edge
(``TAG_CLUSTER_GAP``), which widens the band above it from 19.3 to 27.7 um
and leaves 11.9 um below it for the LSU and TLB pins' short wires; and the
ECO stage repairing to the project's margins, setup 20 ps and hold 5 ps.
Global routing ended with one gcell edge over by one track, at the cluster's
north-east corner (x 219.5 to 220.0, y 53.0 um, where the macro leaves two
horizontal tracks and three nets cross over it on metal 6), with free tracks
there; the tightest area, (216.6, 44.5), was at 118%, and 3.6% of the die
stood above 100%. Detailed routing ended with no violation. The ECO stage
found hold at 4.64 ps on the flow's extraction, padded it to 5.12 ps, and
took setup from 28.9 to 17.9 ps doing so; sign-off read +14.5 ps and +7.8
ps after it, and +24.2 ps and +5.6 ps on the same layout before it (the
finished layout, timed by the same check).

K3: the ECO stage's own hold margin
-----------------------------------

The ECO stage keeps the setup margin of 20 ps and returns to its own hold
margin of 3 ps, the most by which the flow's extraction reads hold worse
than sign-off's. It then finds nothing to fix (setup 28.9 ps, hold 4.64 ps)
and writes the finished layout unchanged: K3's layout is K2's before its
ECO, byte for byte (the same DEF), and it is the compact layout that runs
S17 and S18 sign off.

========================================= ============ ============ ============
figure                                    K1           K2           K3
========================================= ============ ============ ============
tag cluster, y                            22.41 um     14.04 um     14.04 um
ECO margins, setup and hold               0, 3 ps      20, 5 ps     20, 3 ps
overflow at global route                  5 edges      1 edge       1 edge
tightest area                             120%         118%         118%
router violations after detailed routing  0            0            0
setup at SS, 1 GHz (sign-off)             +7.0 ps      +14.5 ps     +24.2 ps
hold at FF (sign-off)                     +12.4 ps     +7.8 ps      +5.6 ps
LSU request into the macros, setup        +7.0 ps      +14.5 ps     +24.2 ps
LSU request into the macros, hold         +13.7 ps     +7.8 ps      +6.8 ps
alias loop, setup                         +54.4 ps     +47.2 ps     +47.2 ps
tag macros' clock at SS, late, against    +9.4 to      +3.9 to      +4.0 to
the registers' late mean                  +12.7 ps     +5.5 ps      +5.5 ps
tag macros' clock at FF, early, against   +3.1 to      +0.5 to      +0.5 to
the registers' early mean                 +4.5 ps      +1.9 ps      +1.9 ps
tag macros' clock as a port's check       -21.4 to     -27.9 to     -27.9 to
takes it, SS                              -24.3 ps     -29.2 ps     -29.2 ps
the same, FF                              +21.6 to     +18.8 to     +18.8 to
                                          +23.4 ps     +20.5 ps     +20.5 ps
========================================= ============ ============ ============

The tag macros' buffers track the registers within a few picoseconds at both
corners, late against late and early against early (K1 and K2, against S14's
37 ps early at SS and 25 ps late at FF as a port's check takes them). What
stays, -28 ps at SS and +20 ps at FF as a port's check takes the clock, is
the 5% derates on each side of about 250 ps at SS and 140 ps at FF: the
port's path counts from the registers' late mean at SS and is captured on
the macro's early arrival, and the other way round at FF. No buffer of the
family that the register leaves use changes that, since it scales with the
insertion delay. The gain came from hold padding: every picosecond of hold
at FF that the repairs leave on the LSU request costs about 2.2 ps of setup
at SS, and K2's ECO bought 0.5 ps of hold with 11 ps of setup.

K3's figures are S17's, on the sign-off run's own extraction (excerpts in
runs/figures/compact/). Every class at 1 GHz has +24.2 ps of setup or more
(the LSU request binds) and +5.6 ps of hold or more (the L2 fill in binds,
the LSU request has +6.8 ps), so the project's target for a metal-only fix
at 1 GHz is met in K3, by 4.2 ps of setup and 0.6 ps of hold. The tag and
reverse-index buffers came out between BUFx6f and BUFx12 at the clock tree.

.. image:: images/k3_compact_congestion.png

.. image:: images/k3_compact_place.png

The placement picture (the placed layout before the clock tree, at 1,500
pixels so that the cells show) has the macros outlined: the logic fills the
middle third of the core below the data row, around the tag cluster, and the
lowest 8 um of each data channel stays empty. The K1 and K3 congestion maps
come from ``python3 scripts/congestion_image.py`` on each run's route guides
and routed DEF; the busiest bins of K3, raw tracks before straps, are 91%
(M3), 86% (M5) and 85% (M7) in the data channels and 70% (M5), 79% (M6) and
83% (M7) over the data macros.

