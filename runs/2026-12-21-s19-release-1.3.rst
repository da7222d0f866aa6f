S19: release 1.3 from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=14`` ran on a
clean checkout of commit 382c8dc, on a machine with an empty build folder.
It built the base, the production (restart) and the compact revision in turn
from the RTL to GDS through the ECO stage, ran the whole sign-off of the
base on signoff/wulfenite_l1d.toml, of the production layout on
signoff/wulfenite_l1d_restart.toml (900 MHz) and
signoff/wulfenite_l1d_1ghz.toml (1 GHz), and of the compact layout on
signoff/wulfenite_l1d_compact.toml (900 MHz) and
signoff/wulfenite_l1d_compact_1ghz.toml (1 GHz), each with ``--release``,
and then the own checks, the worst paths and the views of each revision. It
took 9,230 s (2 h 34 min) and exited 0; every status file of the run holds
0, and every sign-off report carries ``release: true``.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  frozen       3 of 3 items passed, 326 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d_restart: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       3 of 3 items passed, 360 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d_1ghz: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       1 of 1 items passed, 390 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d_compact: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       1 of 1 items passed, 371 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d_compact_1ghz: 31 passed; not applicable: antenna, levels, faults
    PASS utilization: 51.44% (cells 7216 um2, macros 25472 um2, core 63549 um2), allowed 50 to 52%
    PASS utilization: 51.95% (cells 7539 um2, macros 25472 um2, core 63549 um2), allowed 51 to 53%
    PASS utilization: 59.99% (cells 7539 um2, macros 25472 um2, core 55029 um2), allowed 59 to 61%
    PASS spare_cells: 1704 spares in 130 complete clusters, 3.64% of the logic cells, every kind within reach
    PASS spare_cells: 1425 spares in 111 complete clusters, 2.87% of the logic cells, every kind within reach
    PASS spare_cells: 1442 spares in 113 complete clusters, 2.87% of the logic cells, every kind within reach

The three layouts came out byte for byte as recorded: the base's DEF as in
S11 and S16, the production layout's as in S14, S15 and S16, and the
compact layout's as in K3, S17 and S18, so the record checks compared
equal figures (setup +33.5, +43.4, +4.4, +63.2 and +24.2 ps and hold +12.4,
+4.8, +4.8, +5.6 and +5.6 ps, in the order of the lines above). The
production and compact runs' ``[frozen]`` checks held the base's outline,
pins and pin order (production) and its pin order across the two outlines
(compact). Every own check, worst-path report and view passed on all three
revisions; the views' timing models are written one corner to a session,
and the compact layout's fast view gives ``lsu_resp_valid`` a clock to
output of 197 to 325 ps over its table, against 361 to 656 ps in the slow
view.

The worst-path reports of this run are the first of the base and the
production layout to give the project's target line and each macro's clock
arrival against the registers' mean; their excerpts in runs/figures/ and
runs/figures/restart/ come from it (the paths themselves are those of S11
and S14). The base has no class below +20 ps of setup at 900 MHz or below
+5 ps of hold. The production layout at 1 GHz has two, the LSU request into
the macros and the class of every path into the macros that it binds
(+4.4 ps of setup, +4.8 ps of hold): its tag macros take their clock -30.3
to -37.5 ps from the registers' late mean at SS and +13.0 to +25.4 ps from
their early mean at FF as a port's check takes them, against the compact
layout's -27.9 to -29.2 ps and +18.8 to +20.5 ps. The compact layout's
report is S17's, figure for figure: every class at 1 GHz +24.2 ps of setup
or more and +5.6 ps of hold or more, 0 of 15 classes below either target.

A CI run of the same commit (``.ci/run`` on a clean clone, with an empty
HOME, sharing the machine with this run) passed in 1,021 s.
