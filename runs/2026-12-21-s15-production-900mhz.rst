S15: the production layout signed off at 900 MHz, recorded
===========================================================

The layout of S14, unchanged, signed off at the 900 MHz grade: the whole
sign-off with ``--record`` on signoff/wulfenite_l1d_restart.toml (``-j 14``),
which reads the functional constraints at their default grade, 900 MHz, runs
the bench at 1.111 ns and holds outline, pins and pin order equal to the base
layout of S11. The speed grades are one silicon binned, and this run renews
the 900 MHz grade's row of runs/signoff.csv for the production layout.

::

    PASS  slack        36 of 36 items passed, 431 s
    PASS  frozen       3 of 3 items passed, 455 s
    PASS  power        3 of 3 items passed, 946 s
    PASS  ir           2 of 2 items passed, 1309 s
    PASS  drc          3 of 3 items passed, 1567 s
    SIGNOFF PASS wulfenite_l1d_restart: 30 passed; not applicable: antenna, levels, faults, record

========================================= ================== ================== ==================
figure                                    S12 (release 1.1)  S15, 900 MHz       S14, 1 GHz
========================================= ================== ================== ==================
setup at SS, ``func``                     +30.6 ps           +43.4 ps           +4.4 ps
setup at TT and FF, ``func``              +116.8, +164.2 ps  +122.8, +166.8 ps  +83.8, +127.8 ps
hold at FF, ``func`` and ``shift``        +12.0, +9.3 ps     +4.8, +4.9 ps      +4.8, +4.9 ps
power at TT on the workload               161.17 mW          160.80 mW          178.30 mW
macros' share of the power                139.1 mW           139.3 mW           154.4 mW
static IR drop, VDD and VSS               1.58%, 1.70%       1.57%, 1.69%       1.74%, 1.88%
mutants caught, all and control           29/30, 17/20       29/30, 17/20       29/30, 17/20
========================================= ================== ================== ==================

The worst setup path is the one of S14, ``lsu_req_vaddr[10]`` into tag bank
1's ``addr_in[4]``, with 39 ps more of the cycle inside the block (389
against 350 ps after the LSU budget). Hold is the same in both grades, as it
does not depend on the period. The checks that do not depend on the grade
(placement, routing, frozen, equivalence, DRC, LVS) passed as in S14. Power and drop are estimates, since the SRAMs
have a typical-only model.
