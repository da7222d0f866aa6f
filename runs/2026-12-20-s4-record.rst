S4: the figures of the four-buffer layout recorded, SIGNOFF PASS
================================================================

S4 ran the whole sign-off command with ``--record`` on the layout that S3
built from a clean checkout, after the testbench for the mutant survivors had
landed (commit 7058c2d, which changes no design input since S3's commit
418aab5: only the testbench, documents, run records and the pending list).
It took 2,935 s with 6 threads and wrote the 18 main figures to
runs/signoff.csv.

::

    PASS  slack        36 of 36 items passed, 531 s
    PASS  clocks       13 of 13 items passed, 1519 s
    PASS  bench        15 of 15 items passed, 1084 s
    PASS  mutants      2 of 2 items passed, 2884 s
    PASS  drc          3 of 3 items passed, 2925 s
            note: 91477 markers lie in 13 rules that stock blocks break too, and are not judged
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wulfenite_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every layout figure equals S3's (setup +44.6 ps at SS, hold +8.42 ps at FF,
IR drop 1.96%, 51.02% utilization, 656,688 um of signal wire, 0 DRC markers
beyond the stock classes). The mutant check caught 27 of 30 and 17 of 20,
one more than S3, because the new fill-buffer test catches the stuck
line-address bit in the buffer match. The six survivors change nothing at the
ports for the reasons that the specification gives (its verification
section), three of them resting on unit properties proved outside the
repository and three on argument and simulation counts alone. The SRAM
figures of power, IR drop and the paths through the macros rest on their
typical-only model and are estimates.
