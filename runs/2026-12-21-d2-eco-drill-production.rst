D2: the ECO drill on the production layout at 1 GHz
===================================================

The second drill takes one late fix through the metal-only ECO stage, this
time on the production layout of release 1.2 (the restart revision laid out
for 1 GHz, runs S14 and S15), judged at its 1 GHz grade. The drill is never released and changes neither revision. The fix, in
tests/cases/eco_drill_restart, corrects ``FLUSH`` bit 0. Before the fix it read
flush busy alone, so a ``FLUSH`` write accepted during a way-disable walk read
0 until the walk ended and the flush began. With the fix, bit 0 reads flush busy, or the
command still raised in the register block, or the command that the flush
logic keeps during a walk (``flush_pending``). It reads 1 from the accepted write
until the flush ends. The fix needs no register. The change script takes two gates of
cluster ``spare_023``, the control cluster about 5 um from the read
multiplexer, and the ``buf4`` of cluster ``spare_026``, about 3 um from the
``flush_pending`` register, which drives the 125 um wire west to the gates.
``make eco-drill REVISION=restart`` (THREADS=4) ran every step and exited 0
after 57.5 minutes; the whole sign-off of the drill's configuration ran after
it (below).

::

    [INFO FLW-0985] 4 cells rewired: _53621_ spare_023_nand2_0 spare_023_nor2_0 spare_026_buf4_0
    [INFO FLW-0982] 8 nets to route again: _08232_ _43624_ eco_flush_quiet eco_flush_status eco_flush_unqueued net8224 spare_023_low_0 spare_026_low_0
    [INFO FLW-0983] no other net has new wires
    [INFO FLW-0986] the router left no violations
    PASS  frozen       4 of 4 items passed, 283 s
    PASS  slack        36 of 36 items passed, 719 s
    PASS  routing      5 of 5 items passed, 925 s
    SIGNOFF PARTIAL wulfenite_l1d_restart_eco_drill (not signed off): 11 passed; not applicable: antenna
    PASS  bench        15 of 15 items passed, 131 s

===================== =========================================================
spare                 use
===================== =========================================================
``spare_023_nor2_0``  neither busy nor requested, from ``net8224`` (flush busy
                      at the multiplexer) and ``_43624_`` (the command, output
                      of ``_77258_``)
``spare_026_buf4_0``  a copy of ``_08232_`` (``QN`` of ``flush_pending``)
                      carried to the register block
``spare_023_nand2_0`` the status bit, which ``_53621_/B2`` (AO331 of the
                      ``axi_rdata[0]`` multiplexer) now takes in place of
                      ``net8224``
===================== =========================================================

The stage rewired four cells and routed eight nets again. These were the three
nets that the new gates read, the two tie nets and three new nets. A
comparison of the DEF before and after found no component changed and exactly
these eight signal nets changed or added. The supply nets are listed only under
SPECIALNETS in the DEF that the stage writes, as the stage's script describes. Sign-off's ``[frozen]`` check on
signoff/wulfenite_l1d_restart_eco_drill.toml keeps the base layers, pins, pin
order and outline of the released layout. It passed, with 0 cells added,
removed, resized or moved and 8 nets rerouted. The placement, routing, electrical, clock, constraint and
timing checks also passed. Signal wire on the drill's layout is 696,845 um. Sign-off did not
measure the released layout's wire length. The route segments in the two DEFs
give 38.3 um for these nets before and 199.8 um after, of which 125.1 um is
the buffer's net.

The equivalence checker proved the drill's netlist equal to the changed RTL in
the same two steps as D1. The changed RTL's synthesis was proved equal to the
changed RTL, and the drill's netlist equal to that synthesis. Both steps gave
EQUIVALENT (exit 0). Proved against the netlist of the released layout, the
drill's netlist gave NOT-EQUIVALENT (exit 1), at ``axi_rdata[0]`` alone, as
intended::

    [eqcheck] Found difference for PO: axi_rdata[0] (index 0)

The changed RTL was synthesized with the restart's settings at 1 GHz
(``L1D_GRADE`` 1ghz, ``L1D_EARLY_RESTART=1``). Synthesis reported 41,704 cells,
with a worst slack of -151.2 ps before layout. That netlist serves only the
equivalence steps.

The testbench passed all twelve runs on the changed RTL at 1 ns. Every run
took exactly as many cycles as on the unchanged restart RTL, compared run by
run with a bench run of that RTL at 1.111 ns: the workload 6,939 cycles (the
figure that S14 and S15 record) and the directed cases 198,476. The bench
therefore never reads ``FLUSH`` between an
accepted write and the start of the flush, so it shows that nothing broke but
does not exercise the fix. The equivalence run against the released netlist is
the only check that shows a difference. A test for it would need a change to the
locked testbench.

Slack before and after, on sign-off's extraction of each layout at 1 GHz
(``make worst-paths`` classes and the drill's path report):

========================================= ============== ==============
path                                      released, ps   after the
                                                         change, ps
========================================= ============== ==============
setup at SS, ``func``, whole block        +4.434         +4.466
hold at FF, ``func``, whole block         +4.768         +4.829
setup at SS through ``_53621_``           +442.1         +442.0
setup at SS, flush busy through the new   not reported   +461.3
gates
setup at SS, ``flush_pending`` through    none           +540.6
``spare_026_buf4_0``
hold at FF through ``_53621_``            +54.8          +54.9
hold at FF, ``flush_request`` through     not reported   +94.5
the new gates
hold at FF, ``flush_pending`` through     none           +118.6
``spare_026_buf4_0``
clk_axi to clk, setup at SS               +138.3         +124.4
clk_axi to clk, hold at FF                +36.2          +38.8
AXI in, setup at SS and hold at FF        +547.5, +30.4  +547.5, +30.4
AXI out, setup at SS and hold at FF       +782.7, +54.5  +782.7, +54.5
========================================= ============== ==============

The worst setup path of the block is still the LSU request into tag bank 1
(``lsu_req_vaddr[10]``), and the drill does not touch it. The clk_axi-to-clk class lost 13.9 ps. Its
worst path now starts at ``regs.flush_request`` and ends at a reverse-index
macro (before, at ``regs.way_disable_request[1]``), because ``_77258_``, a
small SLVT inverter, drives the new 36 um branch to ``spare_023_nor2_0``
besides its old loads. The other classes moved by 0.1 ps or less. The report
gives the worst path through each rewired cell, so the released layout's flush
busy path at ``_53621_/B2`` alone was not timed (the worst through the cell
came from ``way_disable_applied[0]``).

Whole sign-off
--------------

``signoff run signoff/wulfenite_l1d_restart_eco_drill.toml --record`` (``-j
14``) ran every check on the drill's layout and the changed RTL at 1 GHz::

    PASS  equiv        6 of 6 items passed, 365 s
    PASS  slack        36 of 36 items passed, 421 s
    PASS  frozen       4 of 4 items passed, 537 s
    PASS  gatesim      24 of 24 items passed, 772 s
    PASS  lvs          7 of 7 items passed, 795 s
    PASS  power        3 of 3 items passed, 984 s
    PASS  ir           2 of 2 items passed, 1317 s
    PASS  mutants      2 of 2 items passed, 1330 s
    PASS  drc          3 of 3 items passed, 1706 s
    SIGNOFF PASS wulfenite_l1d_restart_eco_drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed: the frozen check kept base layers, pins, pin order and
outline (0 changes each); equivalence proved the drill's netlist equal to the
changed RTL's synthesis (463 of 463 outputs, 8,310 of 8,310 registers), and
the rtl and gatesim checks ran the changed RTL and the drill's netlist; DRC
ran the deck's 258 rules with no violation beyond the stock markers, and LVS
found the GDS equal to the database; setup +4.5 ps and hold +4.8 ps at 1 GHz;
power 178.3 mW and drop 1.74% and 1.88%, as on the released layout. The
configuration lists no supply points to compare (rebuilt) and no faults, and
the run wrote the drill's figures to runs/signoff.csv (record), so that a
later run of the drill is compared with them. The drill goes to mask only
as a metal change of a released layout, so its DRC and LVS are what this run
adds to D1's judgement.

Not run on the drill: the bad drill, which is not repeated for the
restart. The drill's path report covered SS and FF only. The change script
names cells of the S14 netlist (``_53621_``, ``_77258_``, ``rebuffer8232``)
and checks their kinds and connections, so another production layout needs
the script written again.
