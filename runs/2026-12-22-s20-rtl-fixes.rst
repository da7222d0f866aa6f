S20: every layout built again for three RTL fixes, signed off and recorded
===========================================================================

Three defects of release 1.3 were found at the ports with legal input and
mended in the RTL, each with a test of the testbench that failed before the
mend and passes after it:

- a bank conflict followed by a request held ``lsu_req_ready`` low for two
  cycles, because the ready register dropped whenever the delay stage would
  hold a request in the next cycle, also for the request that only passed
  through it behind the delayed one. Ready now drops only after a cycle in
  which it was high;
- ``SAME_SET_STALLS`` did not count a miss refused by the alias loop while
  the reverse index's port wrote an earlier decision's entry, since the
  count took the port being free. The count is now the refusal alone;
- ``FLUSH`` bit 0 read 0 while an accepted flush waited for ``clk`` or
  behind a way-disable walk, so software polling it before a core reset
  could lose dirty lines. Bit 0 now also reads the command raised outside
  the sweep and the command kept behind a walk.

The functional constraints also lost a switch that skipped the ``scan_en``
case analysis on an environment variable that no file sets.

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=14`` ran on a
clean checkout of commit a014603 with an empty build folder. It built the
base, the production (restart) and the compact revision in turn from the RTL
to GDS through the ECO stage, ran the whole sign-off of the base on
signoff/wulfenite_l1d.toml, of the production layout on
signoff/wulfenite_l1d_restart.toml (900 MHz) and
signoff/wulfenite_l1d_1ghz.toml (1 GHz), and of the compact layout on
signoff/wulfenite_l1d_compact.toml and signoff/wulfenite_l1d_compact_1ghz.toml,
each with ``--record``, and then the own checks, the worst paths and the views
of each revision. It took 4,585 s and exited 0, and every status file of the
run holds 0. The flow's scripts and settings are those of release 1.3.

.. image:: images/s20_production_routed.png

::

    SIGNOFF PASS wulfenite_l1d: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  frozen       3 of 3 items passed, 147 s
    SIGNOFF PASS wulfenite_l1d_restart: 30 passed; not applicable: antenna, levels, faults, record
    PASS  frozen       3 of 3 items passed, 186 s
    SIGNOFF PASS wulfenite_l1d_1ghz: 30 passed; not applicable: antenna, levels, faults, record
    PASS  frozen       1 of 1 items passed, 162 s
    SIGNOFF PASS wulfenite_l1d_compact: 30 passed; not applicable: antenna, levels, faults, record
    PASS  frozen       1 of 1 items passed, 172 s
    SIGNOFF PASS wulfenite_l1d_compact_1ghz: 30 passed; not applicable: antenna, levels, faults, record
    PASS utilization: 51.37% (cells 7170 um2, macros 25472 um2, core 63549 um2), allowed 50 to 52%
    PASS utilization: 52.26% (cells 7740 um2, macros 25472 um2, core 63549 um2), allowed 51 to 53%
    PASS utilization: 60.22% (cells 7668 um2, macros 25472 um2, core 55029 um2), allowed 59 to 61%
    PASS spare_cells: 1744 spares in 132 complete clusters, 3.70% of the logic cells, every kind within reach
    PASS spare_cells: 1562 spares in 122 complete clusters, 3.05% of the logic cells, every kind within reach
    PASS spare_cells: 1499 spares in 117 complete clusters, 2.95% of the logic cells, every kind within reach
    target +20 ps of setup: 0 of 14 classes below it
    target +20 ps of setup: 0 of 15 classes below it
    target +20 ps of setup: 2 of 15 classes below it (LSU request to macro pins, every path into macro pins)

The record check had nothing to compare, since the run wrote the record
(runs/signoff.csv). A first attempt with ``--release --record`` together was
refused by the sign-off command (``CI and releases compare figures with the
record; write it in a run of your own``) and stopped. The release run of
these layouts is S21.

====================================== =============== =============== =============== =============== ===============
figure                                 base, 900 MHz   production,     production,     compact,        compact, 1 GHz
                                                       900 MHz         1 GHz           900 MHz
====================================== =============== =============== =============== =============== ===============
setup at SS, ``func``                  +32.2 ps        +64.3 ps        +20.5 ps        +53.3 ps        +14.3 ps
hold at FF, ``func`` and ``shift``     +10.2, +10.2 ps +6.5, +6.4 ps   +6.5, +6.4 ps   +10.4, +10.4 ps +10.4, +10.4 ps
setup at SS, ``shift``                 +4,457 ps       +4,455 ps       +4,455 ps       +4,464 ps       +4,464 ps
synthesized cells                      39,314          42,388          as at 900 MHz   42,388          as at 900 MHz
instances, of them spare and tie cells 49,171, 2,008   53,109, 1,806   as at 900 MHz   52,504, 1,733   as at 900 MHz
utilization (own script)               51.37%          52.26%          as at 900 MHz   60.22%          as at 900 MHz
SLVT share                             2.8%            2.9%            as at 900 MHz   1.6%            as at 900 MHz
power at TT on the workload            160.26 mW       161.27 mW       178.83 mW       160.74 mW       178.24 mW
static IR drop, VDD and VSS            1.59%, 1.70%    1.57%, 1.69%    1.74%, 1.88%    1.66%, 2.13%    1.84%, 2.36%
signal wire                            660,953 um      720,588 um      as at 900 MHz   714,460 um      as at 900 MHz
``clk`` skew, insertion                30.3, 255.3 ps  28.4, 251.1 ps  as at 900 MHz   38.4, 254.1 ps  as at 900 MHz
mutants caught, all and control        28/30, 17/20    29/30, 18/20    29/30, 18/20    29/30, 18/20    29/30, 18/20
coverage, lines and branches           99.9%, 99.2%    99.9%, 99.3%    99.9%, 99.3%    99.9%, 99.3%    99.9%, 99.3%
====================================== =============== =============== =============== =============== ===============

Power and drop are estimates, since the SRAMs have a typical-only model. The
bench ran at each grade's period: throughput 100% on hits, load-to-use 5
cycles (10 for a forwarded load in the restart revision), clean stores 50%.

Against the layouts of release 1.3 (S11, S14, S17), the base lost 1.3 ps of
setup and 2.2 ps of hold (+33.5 and +12.4 ps before), the production layout
at 1 GHz gained 16.1 ps of setup and 1.7 ps of hold (+4.4 and +4.8 ps before),
and the compact layout at 1 GHz lost 9.9 ps of setup and gained 4.8 ps of
hold (+24.2 and +5.6 ps before). The RTL changed by a few gates, and the
flow's scripts not at all; the layouts moved as every new synthesis moves
them. The production layout's worst setup at 1 GHz is now the carry of the
``SAME_SET_STALLS`` counter from bit 1 to bit 31 (+20.5 ps), which no path
class covers; its LSU request keeps +25.3 ps, and every class meets the
project's target for a metal-only fix at 1 GHz (+20 ps of setup, +5 ps of
hold). The base's worst hold (+10.2 ps) is a scan path between two
registers of the ``ALIAS_MOVES`` counter.

The compact layout misses that target on the LSU request into the tag
macros: +14.3 ps of setup with +10.4 ps of hold. The path passes the input
buffer, two hold buffers (29 and 54 ps at SS) and the enable's AND and AO221
gates to the macro's ``ce_in``. The flow's extraction read it at +21.9 ps
before the ECO stage, above the stage's +20 ps setup margin, so the stage
repaired hold only (77 buffers, flow's hold from -3.03 to +6.56 ps, which
sign-off's extraction reads as +10.4 ps: 3.8 ps apart, against the 1 to 3
ps that the stage's comment gives). One change was tried on a copy, not
committed: the ECO stage's setup margin at +28 ps for the compact layout,
to cover the 7.6 ps by which the flow's extraction read the path better. It
inserted 198 buffers and resized 81 cells, and sign-off's slack check gave
+17.3 ps of setup and +7.5 ps of hold at 1 GHz, still short of the target,
so it was not taken and the compact layout stays as the flow builds it.

Global routing ends with one gcell edge one track over its adjusted
capacity in the base and the production layout and two in the compact
layout; detailed routing ends with no violation in each, and sign-off's
DRC passes.

.. image:: images/s20_base_routed.png

.. image:: images/s20_compact_routed.png

.. image:: images/s20_production_congestion.png

.. image:: images/s20_compact_congestion.png

The worst paths of each class are in runs/figures/ (base), runs/figures/restart/
(production, 1 GHz) and runs/figures/compact/ (1 GHz and, in 900mhz/, 900 MHz),
written by this run's ``make worst-paths``; the compact layout's 900 MHz
excerpts were written afterwards by ``make worst-paths REVISION=compact
GRADE=900mhz CHECK_STAGE=eco`` on the same checkout and extraction. The
views' timing models give ``lsu_resp_valid`` a clock to output of 193 to 329
ps (fast) and 351 to 642 ps (slow) in the production layout and 196 to 340
ps and 349 to 639 ps in the compact layout, over their rise and fall tables.

The base layout of S20 is also that of drill D3. No drill was run on the
production or compact layout of S20. Mutants survived as the sign-off
command lists them: on the base two of all and three of control (in the
miss unit's held color and last victim, its victim dirty bit and fill-free
logic, and the flush's victim valid), on each restart configuration one of
all and two of control (the same held color, victim dirty bit and victim
valid). They get no new test here; the testbench gained only the three tests
of the fixes.
