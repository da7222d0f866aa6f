D1: the ECO drill on the base layout of S11
===========================================

The drill takes one late fix of the size that usually comes after tape-out
through the metal-only ECO stage, on the base's released layout of S11
(build/flow/eco.def of that run). It is never released and changes neither
revision. The fix, in tests/cases/eco_drill, holds the write response of a
``WAY_DISABLE`` write until the mask has been in force for two AXI cycles: a
new register on ``clk_axi`` with a synchronous reset and three gates. The
change script takes four spares of cluster ``spare_046``, the cluster nearest
the register block, and moves the two loads of the old ``mask_in_force``
complement (``_72879_`` and ``_72881_``, in the next-state logic of
``axi_bvalid`` and ``write_pending``) onto the new one. ``make eco-drill
THREADS=4`` ran every step and exited 0 after 42 minutes.

::

    [INFO FLW-0985] 6 cells rewired: _72879_ _72881_ spare_046_flop_0 spare_046_inv_0 spare_046_nor2_0 spare_046_nor2_1
    [INFO FLW-0982] 9 nets to route again: _19590_ _41342_ clknet_leaf_0__10301_ eco_mask_in_force_last_n
        eco_mask_in_force_next eco_mask_settled eco_mask_unsettled spare_046_low_0 spare_046_low_1
    [INFO FLW-0983] no other net has new wires
    [INFO FLW-0986] the router left no violations
    PASS  frozen       4 of 4 items passed, 231 s
    PASS  slack        36 of 36 items passed, 487 s
    PASS  routing      5 of 5 items passed, 600 s
    SIGNOFF PARTIAL wulfenite_l1d_eco_drill (not signed off): 11 passed; not applicable: antenna; not run: ...
    PASS  bench        15 of 15 items passed, 153 s

=========================== ===================================================
spare                       use
=========================== ===================================================
``spare_046_nor2_0``        ``mask_in_force`` out of reset
``spare_046_flop_0``        the same one cycle later, clock on
                            ``clknet_leaf_0__10301_`` (the register block's
                            leaf of ``clk_axi``), scan enable and input left on
                            the tie net
``spare_046_nor2_1``        the settled mask
``spare_046_inv_0``         its complement, which the old loads take
=========================== ===================================================

The stage rewired six cells and routed nine nets again: the old complement
and the AXI reset, the clock leaf, the cluster's two tie nets and four new
nets. A comparison of the DEF before and after found exactly these nets
changed. Sign-off's ``[frozen]`` check on signoff/wulfenite_l1d_eco_drill.toml
keeps the base layers, pins, pin order and outline of the released layout and
passed, with no cell added, removed, resized or moved and 9 nets rerouted.
Its placement, routing, electrical, constraint and timing checks passed too.
Signal wire grew from 659,883.8 to 659,893.0 um.

The equivalence checker proved the drill's netlist equal to the changed RTL in
two steps through the changed RTL's synthesis, since a direct proof gave no
verdict in 13 minutes (tools/README.rst). Both steps were EQUIVALENT (exit 0).
The same netlist against the netlist of the released layout was NOT-EQUIVALENT
(exit 1), at ``axi_bvalid``, as it must be. The testbench passed all twelve
runs on the changed RTL. Run separately in the simulator, the responses of
``WAY_DISABLE`` writes came one AXI cycle later (cycle 1552 became 1554), and
9 of the 12 runs changed in length.

Slack before and after, on sign-off's extraction of each layout:

========================================= ============== ==============
path                                      released, ps   after the
                                                         change, ps
========================================= ============== ==============
setup at SS, ``func``, whole block        +33.5          +33.5
hold at FF, ``func``, whole block         +12.45         +12.45
setup at SS through ``_72879_``           +505.9         +463.0
setup at SS through ``_72881_``           +571.5         +526.9
setup at SS into the new register         none           +586.1
hold at FF through ``_72879_``            +33.7          +32.7
hold at FF through ``_72881_``            +49.0          +48.4
hold at FF into the new register          none           +59.8
AXI in, setup at SS and hold at FF        +650.1, +30.2  +649.7, +29.7
AXI out, setup at SS and hold at FF       +870.3, +56.7  +870.5, +56.5
========================================= ============== ==============

The other path classes did not change, and the ``shift`` mode moved by less
than 0.2 ps.

``make eco-drill-bad`` runs tests/cases/eco_drill_bad, which moves the spare
register and adds an inverter. The stage refused it and wrote no layout::

    [ERROR FLW-0981] change refused: a metal-only change keeps every cell as it is, fill and tie cells
        included: spare_046_flop_0 changed from {SDFHx1_ASAP7_75t_R 9450 56430 MX FIRM} to
        {SDFHx1_ASAP7_75t_R 5130 56430 MX PLACED}; eco_mask_unsettled_inverter (INVx2_ASAP7_75t_R) added
    refused as it should be (exit 2), no layout written

Not run on the drill: sign-off's equiv, rtl, gatesim, power, ir, drc and lvs
checks, and the restart revision. The change script names cells of the S11
netlist (``_72873_``, ``_51123_``) and checks their kinds, so a base laid out
again needs the script written again. The stage's own test of wires moved
aside by the router compares length, extent and shape count only; here the DEF
comparison and sign-off's wire length agree with it.
