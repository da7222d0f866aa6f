S21: release 1.4 from a clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=14`` ran on a
clean checkout of commit 1f7aec1, on a machine with an empty build folder.
It built the base, the production (restart) and the compact revision in turn
from the RTL to GDS through the ECO stage, ran the whole sign-off of each
layout at each of its grades with ``--release``, and then the own checks,
the worst paths and the views of each revision. It took 4,663 s and exited
0; every status file of the run holds 0, and every sign-off report carries
``release: true``. A CI run of the same commit (``.ci/run`` on a clean clone,
with an empty HOME, sharing the machine with this run) passed in 723 s.

.. image:: images/s20_production_routed.png

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  frozen       3 of 3 items passed, 173 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d_restart: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       3 of 3 items passed, 179 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d_1ghz: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       1 of 1 items passed, 175 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d_compact: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       1 of 1 items passed, 133 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wulfenite_l1d_compact_1ghz: 31 passed; not applicable: antenna, levels, faults
    PASS utilization: 51.37% (cells 7170 um2, macros 25472 um2, core 63549 um2), allowed 50 to 52%
    PASS utilization: 52.26% (cells 7740 um2, macros 25472 um2, core 63549 um2), allowed 51 to 53%
    PASS utilization: 60.22% (cells 7668 um2, macros 25472 um2, core 55029 um2), allowed 59 to 61%

The three layouts came out byte for byte as in S20 (DEF md5 0abd9341,
5d40b71d and 1bdba4ec), so the record checks compared the figures that S20
recorded, and the worst-path excerpts that this run wrote equal those of
S20 in runs/figures/. The figures of the README and the integration notes are
therefore those of this release. Release 1.4 holds the three RTL fixes of
S20 (the bank-conflict stall, the alias-loop count and the ``FLUSH`` status)
and the layouts built from them; the compact layout misses the project's
+20 ps target for a metal-only fix at 1 GHz on the LSU request (+14.3 ps),
as S20 recorded.
