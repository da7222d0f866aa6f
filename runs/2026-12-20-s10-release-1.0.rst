S10: release 1.0 of both revisions from a clean checkout
========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean checkout of
commit db5c948, which is tagged ``v1.0``. It built the base and then the
restart from the RTL to GDS through the ECO stage, ran the whole sign-off of
each with ``--release``, and then the own checks, the worst paths and the
views of each. It took 6,634 s (1 h 51 min) and exited 0. Both sign-off
reports carry ``release: true``.

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  frozen       3 of 3 items passed, 319 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d_restart: 31 passed; not applicable: antenna, levels, faults
    PASS instance_count: 47038 instances, within 43200 to 52800 (planned 48000)
    PASS utilization: 51.07% (cells 6984 um2, macros 25472 um2, core 63549 um2), allowed 50 to 52%
    PASS utilization: 51.68% (cells 7367 um2, macros 25472 um2, core 63549 um2), allowed 51 to 53%
    PASS scan_shift: 8 chains shifted, every bit as expected
    PASS reset_xcheck: no control output unknown in 604 cycles after four cycles of reset
    PASS read_gds

Every figure equals S8 for the base and S9 for the restart (setup +40.5 and
+52.2 ps at SS, hold +6.2 and +5.2 ps at FF, 160.35 and 160.80 mW, IR drop
1.69% and 1.70%, 39,520 and 41,674 synthesized cells, 47,038 and 49,740
instances), as the record check confirmed, since every tool ran with a fixed
thread count. The worst paths of each class were the same as in S7 and S8 to
the tenth of a picosecond, and the views of both revisions were built and read
back.

One own check of the restart ran against the wrong band. The make of each
revision inherited the base's planned instance count from the environment of
the top make, so the restart's 49,740 instances were checked against 48,000
+-10% rather than 52,000 +-10%. Both bands hold them. The Makefile now sets
the planned count so that the environment cannot override it, and the check
run again on the release layout gave ``PASS instance_count: 49740 instances,
within 46800 to 57200 (planned 52000)``.

CI (``.ci/run`` in a clean clone with an empty HOME) passed on the same
commit in 940 s, while the release run shared the machine. Power, IR drop and
the timing through the SRAM macros are estimates, since the macros have a
typical-only model.
