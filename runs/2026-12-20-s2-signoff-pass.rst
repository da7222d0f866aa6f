S2: sign-off pass and the recorded figures
==========================================

S2 ran the whole sign-off command with ``--record`` on the layout that S1
built from a clean checkout, after the stale DRC row had left the pending
list (commit 23d5bdb, which changes no design input since S1's commit
2bd0163: only documents, run records, two directed cases and the pending
list). It took 2,735 s with 6 threads and wrote the 18 main figures to
runs/signoff.csv.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wulfenite_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals S1's (setup +37.9 ps, hold +5.25 ps, IR drop 2.12%,
51.03% utilization, 617,339 um of signal wire, 0 DRC markers beyond the
stock classes). Of the project's own checks, run in S1 on the same layout,
all pass but the instance count (41,568 against the band of 43,200 to 52,800
around the planned 48,000), which stays open in signoff/pending. The SRAM
figures of power, IR drop and the paths through the macros rest on their
typical-only model and are estimates.
