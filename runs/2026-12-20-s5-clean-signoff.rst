S5: make signoff from a clean checkout, SIGNOFF PASS and every own check
========================================================================

``make signoff THREADS=6`` ran on a clean checkout of commit 8dde3d0, which
holds the figures that S4 recorded. It synthesized the RTL, ran the flow
through the ECO stage, ran the whole sign-off command, which now compares
the recorded figures, and then the project's own checks. It took 3,337 s
(56 minutes) and exited 0.

::

    PASS  slack        36 of 36 items passed, 554 s
    PASS  bench        15 of 15 items passed, 1111 s
    PASS  mutants      2 of 2 items passed, 2761 s
    PASS  drc          3 of 3 items passed, 2826 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS instance_count: 46762 instances, within 43200 to 52800 (planned 48000)
    PASS utilization: 51.02% (cells 6949 um2, macros 25472 um2, core 63549 um2), allowed 50 to 52%
    PASS scan_shift: 8 chains shifted, every bit as expected
    PASS reset_xcheck: no control output unknown in 604 cycles after four cycles of reset

The rebuilt layout gave the same figures as S3 to the last digit (setup
+44.6 ps at SS, hold +8.42 ps at FF, IR drop 1.96%, 656,688 um of signal
wire, 46,762 instances), since every tool ran with a fixed thread count.
The mutant check caught 27 of 30 and 17 of 20, as in S4, and coverage was
99.6% of lines and 99.0% of branches. By the project's rule the base
revision is signed off with this run. The SRAM figures of power, IR drop and
the paths through the macros rest on their typical-only model and are
estimates. The restart revision was not part of this run.
