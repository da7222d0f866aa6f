S9: the restart revision signed off and recorded
================================================

The whole sign-off of the restart layout L3 of S7 ran with ``--record`` on
signoff/wulfenite_l1d_restart.toml, which includes the locked limits
unchanged and holds pins, pin order and outline to the base's final layout
(S8) by ``[frozen]``. The own checks ran on the same layout. It gave SIGNOFF
PASS, and its figures were added to runs/signoff.csv beside the base's.

::

    PASS  frozen       3 of 3 items passed, 546 s
    PASS  slack        36 of 36 items passed, 1688 s
    PASS  bench        15 of 15 items passed, 2549 s
    PASS  coverage     3 of 3 items passed, 2661 s
    PASS  ir           2 of 2 items passed, 2722 s
    PASS  mutants      2 of 2 items passed, 3962 s
    PASS  drc          3 of 3 items passed, 4064 s
    SIGNOFF PASS wulfenite_l1d_restart: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS instance_count: 49740 instances, within 46800 to 57200 (planned 52000)
    PASS utilization: 51.68% (cells 7367 um2, macros 25472 um2, core 63549 um2), allowed 51 to 53%
    PASS scan_shift: 8 chains shifted, every bit as expected
    PASS reset_xcheck: no control output unknown in 604 cycles after four cycles of reset

=========================================== ================ ================
figure                                      base, S8         restart, S9
=========================================== ================ ================
synthesized cells (sign-off's count)        39,520           41,674
setup at SS, ``func``                       +40.5 ps         +52.2 ps
hold at FF, ``func``                        +11.0 ps         +5.2 ps
hold at FF, ``shift``                       +6.2 ps          +5.2 ps
power at TT on the workload                 160.4 mW         160.8 mW
static IR drop                              1.69%            1.70%
signal wire                                 649,245 um       702,008 um
instances                                   47,038           49,740
utilization                                 51.07%           51.68%
SLVT share                                  2.0%             0.8%
``clk`` skew, insertion                     32.7, 252.0 ps   26.2, 264.3 ps
load-to-use of a hit, of a forwarded load   5 cycles, n/a    5, 10 cycles
mutants caught, all and control             27/30, 17/20     28/30, 17/20
=========================================== ================ ================

The forwarded load's 10 cycles count from the load's request to its
forwarded response, with L2 taking the miss request at once and sending the
critical half one cycle later. Power and drop are estimates, since the SRAMs
have a typical-only model. The ``rebuilt`` check was not yet configured for
the restart in this run; it compares the supply points from S10 on. The worst
path of each class of this layout is in S7; the binding one is again the LSU
request into the tag macros' pins, at both corners.
