S13: release 1.1 of both revisions from a clean checkout
========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean checkout of
commit 6647528, which is tagged ``v1.1``. It built the base and then the
restart, both with spare cells, from the RTL to GDS through the ECO stage,
ran the whole sign-off of each with ``--release``, and then the own checks
(the spare check among them), the worst paths and the views of each. It took
5,655 s (1 h 34 min) and exited 0. Both sign-off reports carry
``release: true``.

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  frozen       3 of 3 items passed, 288 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d_restart: 31 passed; not applicable: antenna, levels, faults
    PASS instance_count: 48779 instances, within 43200 to 52800 (planned 48000)
    PASS spare_cells: 1704 spares in 130 complete clusters, 3.64% of the logic cells, every kind within reach
    PASS ties: every tie cell has a load
    PASS instance_count: 52324 instances, within 46800 to 57200 (planned 52000)
    PASS spare_cells: 1696 spares in 129 complete clusters, 3.37% of the logic cells, every kind within reach
    PASS read_gds

Both finished layouts are byte for byte the DEF files of S11 and S12, and
every figure equals those runs (setup +33.5 and +30.6 ps at SS, hold +12.45
and +9.3 ps at FF, 160.25 and 161.17 mW, 48,779 and 52,324 instances), as the
record check confirmed. The own figures written into the checkout's
runs/figures equal the committed ones, the worst-path excerpts included, and
the views of both revisions were built and read back.

Commit 6647528 holds the layout scripts, the spare check and the figures
that S11 and S12 recorded in runs/signoff.csv. Their run records, the
metal-only ECO stage, the drill D1, the design review of the spares and the
documents were committed after it on main. They change no file
that the flow stages read: the Makefile gains the ECO targets and keeps the
stage's scripts out of the floorplan's inputs, and D1 ran on the same base
layout that this run built.
