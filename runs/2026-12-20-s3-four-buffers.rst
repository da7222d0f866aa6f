S3: four line buffers, the forwarded-response pin and the taller outline
========================================================================

Three changes went into this layout together. The LSU port gained
``lsu_resp_forward``, the flag of a forwarded response in the restart
revision (0 in the base), so the pin table has one more pin and the wake-up
and load-data pins moved one pitch east. ``LINE_BUFFERS`` went from 3 to 4,
because the routed base had 41,568 instances against the planned 48,000 once
the early data-macro clock had removed the hold buffers that the first
setting counted on. At 4 buffers a trial layout on the old outline routed at
52.45% utilization, so the core was made 18 rows taller (662 rows, die
359.856 x 183.060 um) to bring it back to 51%.

``make signoff THREADS=6`` ran on a clean checkout of commit 418aab5 and took
3,635 s (61 minutes), of which the flow took about 6 and the sign-off command
about 51. Every check of the command passed except ``record``, whose figures
in runs/signoff.csv were those of S2: the die, core and cell area, the
synthesized cells, timed endpoints and wire length all grew with the fourth
buffer, and the workload's start time moved with the longer start of every
bench run. All of the project's own checks passed, the instance count
included.

::

    PASS  slack        36 of 36 items passed, 557 s
    PASS  clocks       13 of 13 items passed, 1384 s
    PASS  ir           2 of 2 items passed, 1910 s
    PASS  gatesim      24 of 24 items passed, 2209 s
    PASS  mutants      2 of 2 items passed, 2993 s
    PASS  drc          3 of 3 items passed, 3069 s
            note: 91477 markers lie in 13 rules that stock blocks break too, and are not judged
    FAIL  record       12 of 20 items passed, 0 s
    SIGNOFF FAIL wulfenite_l1d (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS instance_count: 46762 instances, within 43200 to 52800 (planned 48000)
    PASS utilization: 51.02% (cells 6949 um2, macros 25472 um2, core 63549 um2), allowed 50 to 52%
    PASS pins: 925 pins on their edge, layer and position from the pin table

==================================== ============================ ============================
figure                               S1 (3 buffers)               S3 (4 buffers)
==================================== ============================ ============================
synthesized cells                    35,010                       38,679
setup slack, ``func``, SS / TT / FF  +37.9 / +122.8 / +171.3 ps   +44.6 / +124.5 / +169.0 ps
hold slack, ``func``, SS / TT / FF   +27.5 / +18.6 / +8.6 ps      +25.4 / +15.4 / +8.5 ps
setup slack, ``shift``, SS           +4,426 ps                    +4,422 ps
hold slack, ``shift``, FF            +5.25 ps                     +8.42 ps
static IR drop                       2.12% (14.8 mV)              1.96% (13.7 mV)
power, workload at TT                158.4 mW                     160.7 mW, 139.2 mW of it macros
utilization                          51.03%                       51.02%
die, core                            64,126 um2, 61,821 um2       65,875 um2, 63,549 um2
instances (own script)               41,568                       46,762
hold buffers (clock tree, route)     n.m.                         411, 1,061
signal wire                          617,339 um                   656,688 um
router violations, DRC markers       0, 0 beyond stock            0, 0 beyond stock
clock skew, insertion (own script)   34.9 ps, 252.3 ps            23.9 ps, 252.9 ps
SLVT share (own script)              3.4%                         3.1%
line and branch coverage             99.6%, 99.0%                 99.6%, 99.0%
mutants caught                       29 of 30, 17 of 20           26 of 30, 17 of 20
==================================== ============================ ============================

Global routing ended with one gcell edge one track over the reserved
capacity and none over the real capacity, as in E4. The SRAM figures of
power, IR drop and the paths through the macros rest on their typical-only
model and are estimates. The mutant draw follows the synthesized design, so
the fourth buffer drew other mutants. One of the seven survivors got a test
that catches it (S4), and the specification's verification section gives the
reason why each of the other six cannot be seen at the ports. The figures were recorded by a later
whole run once the testbench for the survivors had landed.

.. image:: images/s3_routed.png
