S16: release 1.2 from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=14`` ran on a
clean checkout of commit 67320ca. It built the base revision and then the
production (restart) revision from the RTL to GDS through the ECO stage, ran
the whole sign-off of the base on signoff/wulfenite_l1d.toml and of the
production layout on signoff/wulfenite_l1d_restart.toml (900 MHz) and
signoff/wulfenite_l1d_1ghz.toml (1 GHz), each with ``--release``, and then
the own checks, the worst paths and the views of each revision. It took
6,353 s (1 h 46 min) and exited 0; every sign-off report carries
``release: true``.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  frozen       3 of 3 items passed, 361 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d_restart: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       3 of 3 items passed, 488 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d_1ghz: 31 passed; not applicable: antenna, levels, faults
    PASS spare_cells: 1704 spares in 130 complete clusters, 3.64% of the logic cells, every kind within reach
    PASS spare_cells: 1425 spares in 111 complete clusters, 2.87% of the logic cells, every kind within reach
    PASS utilization: 51.95% (cells 7539 um2, macros 25472 um2, core 63549 um2), allowed 51 to 53%

Both layouts came out byte for byte as recorded: the base's DEF as in S11
(and as release 1.1's), the production layout's as in S14 and S15, so the
record checks compared equal figures. Every own check, worst-path report and
view passed on both revisions. The base's worst-path excerpts in
runs/figures/ come from this run and now hold the classes added for the 1 GHz
grade (every path into the macros +33.5 and +12.7 ps, store merge +331.7 and
+211.0 ps, ``rst_n`` and ``clk_axi_en`` in +53.7 and +20.4 ps, ``clk`` to
``clk_axi`` +505.9 and +17.0 ps, ``clk_axi`` to ``clk`` +173.5 and +32.9 ps,
setup at SS and hold at FF), as do the base's new spare figures (64 spares in
one bin, 28 clusters away from logic, without a bound for the base).
