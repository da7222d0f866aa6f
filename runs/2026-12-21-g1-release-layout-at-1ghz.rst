G1: release 1.1's restart layout timed at 1 GHz
=================================================

The starting point of the 1 GHz grade, measured: the restart layout of run S12
(release 1.1, byte for byte as built by the release run S13), unchanged, timed
by the sign-off command on signoff/wulfenite_l1d_1ghz.toml with
``--only timing``. The configuration takes the grade's limits, runs the bench
at 1.000 ns and reads the functional constraints with ``L1D_GRADE`` set to
``1ghz``, which gives the core clock 1,000 ps, ``clk_axi`` 2,000 ps and every
port budget of the grade from the constraints' one table.

::

    PASS  parasitics   3 of 3 items passed, 402 s
    PASS  electrical   13 of 13 items passed, 402 s
    FAIL  slack        35 of 36 items passed, 404 s
            fail setup/func/SS: -0.055059 ns (at least 0), reverse_index.bank[0].ram.ram/rd_out[2] to
            miss_unit.victim_line[2][15]$_DFFE_PP_/D; 200 of 19179 endpoints miss, by 3.023 ns in all
    PASS  corners      11 of 11 items passed, 404 s
    PASS  exceptions   3 of 3 items passed, 980 s
    PASS  constrained  19 of 19 items passed, 981 s
    PASS  clocks       13 of 13 items passed, 981 s
    PASS  sdc          20 of 20 items passed, 982 s
    figures: period_ns=1 setup_slack_ns=-0.055059 hold_slack_ns=0.009297

The worst path of each class, from ``make worst-paths`` on the S12 layout and
this run's extraction (excerpts in runs/figures/g1/; the first line of each
names the command):

====================================== ============ ============ ============
class                                  S12 at       setup at SS, hold at FF,
                                       900 MHz      1 GHz        1 GHz
====================================== ============ ============ ============
LSU request to macro pins              +30.6 ps     -8.4 ps      +17.8 ps
data macros to read-data flops         +226.7 ps    +115.7 ps    +209.7 ps
load-data out                          +125.6 ps    +86.6 ps     +56.7 ps
alias loop from reverse-index macros   +55.9 ps     -55.1 ps     +196.2 ps
TLB in                                 +35.2 ps     -20.8 ps     +20.7 ps
L2 in                                  +117.0 ps    +50.0 ps     +16.4 ps
L2 out                                 +188.1 ps    +121.1 ps    +66.7 ps
AXI in                                 +585.8 ps    +473.8 ps    +26.3 ps
AXI out                                +876.0 ps    +764.0 ps    +54.1 ps
forward leg                            +472.8 ps    +361.8 ps    +26.0 ps
====================================== ============ ============ ============

Three classes miss, by the amounts that the 900 MHz slacks less each class's
loss of cycle foretold (LSU request 39 ps, TLB page 56 ps, alias loop
111 ps). What limits each:

- LSU request: ``lsu_req_vaddr[13]`` to tag bank 3's ``addr_in[7]`` passes
  three hold buffers (42.3, 40.8 and 30.3 ps at SS) and the address
  multiplexer AO21x2 (79.1 ps, four tag macros on its net). The buffers pad
  the macros' 50 ps hold at FF; hold at FF has 17.8 ps to spare.
- TLB page: ``tlb_ppn[12]`` to ``pipeline.b_stage[167]`` passes two hold
  buffers (28.9 and 38.9 ps) between the port and its input buffer, which
  drives eight loads, then the 32-bit compare (XOR2, AO221, OR5, AND5) and
  the hit logic. The padding serves the short branch of the fork and sits
  ahead of it.
- Alias loop: the reverse-index macro's read (239.8 ps) and 20 stages of
  compare, selection and enable logic, mostly LVT and RVT, none of them
  padding.

Hold meets everywhere at 1 GHz as at 900 MHz: hold does not depend on the
period, and ``clk_axi`` keeps its edges on ``clk`` edges.
