S1: the whole sign-off from a clean checkout
============================================

``make signoff THREADS=6`` ran on a clean checkout of commit 2bd0163. It
synthesized the RTL, ran the flow through the ECO stage (the layout of E4,
rebuilt), ran the whole sign-off command in both modes at every corner, and
then the project's own checks. It took 3,454 s (58 minutes), of which the
sign-off command took about 48.

Every check of the command passed but two, and neither is a fault of the
layout. ``drc`` failed only because the pending list still held a DRC row
under which nothing failed (the deck found 0 markers beyond the stock
classes and 87,423 of the stock ones), and ``record`` failed because
runs/signoff.csv did not exist yet. The next commit removed the row, and
the figures were recorded by a run of its own (S2).

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 4 items passed
    SIGNOFF FAIL wulfenite_l1d (not signed off): 27 passed; failed: drc, record

==================================== ============================
figure                               S1
==================================== ============================
setup slack, ``func``, SS / TT / FF  +37.9 / +122.8 / +171.3 ps
hold slack, ``func``, SS / TT / FF   +27.5 / +18.6 / +8.6 ps
setup slack, ``shift``, SS           +4,426 ps
hold slack, ``shift``, FF            +5.25 ps
static IR drop                       2.12% (14.8 mV)
power, workload at TT                158.4 mW, 139.3 mW of it macros
utilization                          51.03%
die, core                            64,126 um2, 61,821 um2
placed cells (no taps or fill)       41,544
signal wire                          617,339 um
router violations, DRC markers       0, 0 beyond stock
line and branch coverage             99.6%, 99.0%
mutants caught                       29 of 30, 17 of 20
==================================== ============================

The own checks on the same layout: SLVT 3.4% of cells (pass), instances
41,568 (fail: the band is 43,200 to 52,800 around the planned 48,000), clock
skew of ``clk`` 34.9 ps and insertion 252.3 ps (pass), scan shift through all
8 chains with no mismatch (pass), no control output unknown after reset
(pass), and the floorplan check at 51.03% (pass). The macros' power and the
IR drop rest on the SRAMs' typical-only model and the plan's per-macro
figures, so they are estimates.
