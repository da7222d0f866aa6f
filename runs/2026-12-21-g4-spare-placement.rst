G4 to G6: the spares placed anew for the 1 GHz layout
=====================================================

Release 1.1's spare placement put a control cluster on every 12 um bin with
four control registers and a logic cluster on every second bin whatever the
first placement put there. The own spare check, given two figures for this
(the most spares in one 10 by 20 um bin, and the clusters with fewer than 20
logic cells within 20 um of their middle), reads 64 and 28 on the base of
S11 and 65 and 22 on the restart of S12. The attempts below change only the
spare placement of the 1 GHz layout (flow/place_spares.tcl, settings in the
1 GHz block of flow/config.mk); each layout was built with ``make eco
REVISION=restart`` in a folder of its own and timed by sign-off's ``slack``
check on a copy of signoff/wulfenite_l1d_1ghz.toml naming that folder.

Dropped at placement: keeping clusters off the bins where the first placement
times the critical paths. Timed at the first placement with placement
parasitics, before any buffering, the 1 GHz netlist is 2,309 ps short, and
the worst paths of 10,342 endpoints pass through 24,235 cells, more than half
the logic, within 100 ps of failing; 9,411 endpoints are short by more than
100 ps. The figure marks no region, so the attempt was stopped there.

========================== ============ ============ ============ ============ ============
figure                     G2           G4           G5           G6           S14
========================== ============ ============ ============ ============ ============
spare rules                release 1.1  new, 3 x 3   new, 3 x 3   as G5        new, 20 um
                                        bins         bins                      test
delay cells for hold       no           yes          no           no           no
ECO setup margin           0            0            0            25 ps        0
threads                    4            4            4            4            8
clusters, spare cells      131, 1,720   110, 1,413   110, 1,413   as G5        111, 1,425
most spares in a 10 x 20   64           35           35           as G5        35
um bin
clusters away from logic   26           3            3            as G5        3
setup at SS, 1 GHz         +27.6 ps     +10.2 ps     +1.4 ps      flow: +1.25  +4.4 ps
hold at FF                 +2.5 ps      +1.2 ps      +10.1 ps     flow: +10.5  +4.8 ps
alias loop, setup          +33.7 ps     n.m.         +57.1 ps     n.m.         +59.0 ps
TLB in, setup              +27.6 ps     n.m.         +27.1 ps     n.m.         +36.5 ps
LSU request, setup         +28.7 ps     n.m.         +1.4 ps      n.m.         +4.4 ps
LSU request, hold at FF    +2.5 ps      n.m.         +14.0 ps     n.m.         +4.8 ps
========================== ============ ============ ============ ============ ============

The new rules: control clusters on a 24 um grid, each where its two by two
block of bins holds four control registers; logic clusters on every other bin
of a checkerboard outside those blocks; no logic cluster with fewer than 20
first-placement cells around it (G4 and G5 counted them in the three by three
bins, S14 within 20 um of the bin's centre, the check's own test, after the
design review of the plan); and the control patterns of design review R15.
Without the checkerboard, on the coarse grid alone, 63 clusters held 845
spares, 1.96% of the logic, under the specification's 2%.

What the runs show. The new placement halves the worst crowding (35 against
64 and 65 spares in one bin) and leaves 3 clusters away from logic; in S14
every gate kind and the register lie within 22.7 to 26.6 um of every
control-unit cell and the clock gate within 48.0 um (bounds 45 and 70 um). The alias loop, whose logic sits
in the middle where release 1.1's control grid was densest, gains 23 to 25
ps (+33.7 in G2 to +57.1 and +59.0), and the TLB class 9 ps in S14. The block's
setup is set by the LSU request path into the tag macros in every run, and
there the runs differ by the hold padding that the repair leaves on the path
after routing: G5 has 14.0 ps of hold at FF over its need on that class and
+1.4 ps of setup, G2 2.5 ps and +28.7 ps. G6 repaired setup to a 25 ps margin
in the ECO stage, on the routed and extracted layout: setup rose from +1.24
to +7.29 ps in the flow's view, and the hold repair that follows it padded the
path again (82 hold buffers) and brought it back to +1.25 ps, so the margin
was dropped unjudged by sign-off. S14 is the production layout, the committed
rules built at eight threads.
