D3: the base's ECO drill on the base layout of S20
===================================================

The base layout was built again for the three RTL fixes of S20 (the
bank-conflict stall, the alias-loop count and the ``FLUSH`` status), so the
drill of D1, whose change script named synthesis cells of the S11 layout,
was refused on it for a missing instance (``change refused: no instance
_72873_``), and the bad drill would have been refused for the same reason
instead of for the cells it moves and adds. The change is the same. Its
script now names the new netlist's cells: ``_72465_`` (OR5x2), the
complement of ``mask_in_force``, whose only two loads are in the next-state
logic of ``write_pending`` and ``axi_bvalid``, and ``_50658_`` (INVx2), the
AXI reset high in reset. The spares are those of cluster ``spare_044``, at
the place where ``spare_046`` stood in S11, 11.4 um from the centroid of the
register block's registers; the next control cluster is 23.2 um away.

``make eco-drill`` ran on the base layout of S20 (DEF md5 0abd9341) and exited
0; ``make eco-drill-bad`` exited 0.

.. image:: images/s20_base_routed.png

The picture is the base layout of S20 that the change started from; the
change moves no cell and adds wires to nine nets only.

::

    [INFO FLW-0985] 6 cells rewired: _72471_ _72473_ spare_044_flop_0 spare_044_inv_0 spare_044_nor2_0 spare_044_nor2_1
    [INFO FLW-0982] 9 nets to route again: _19331_ _41140_ clknet_leaf_0__10301_ eco_mask_in_force_last_n
        eco_mask_in_force_next eco_mask_settled eco_mask_unsettled spare_044_low_0 spare_044_low_1
    [INFO FLW-0983] no other net has new wires
    [INFO FLW-0986] the router left no violations
    [eqcheck] Verdict: EQUIVALENT (exit 0)        changed RTL's synthesis against the changed RTL
    [eqcheck] Verdict: EQUIVALENT (exit 0)        the drill's netlist against that synthesis
    [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)    the drill's netlist against the released netlist (axi_bvalid)
    SIGNOFF PARTIAL wulfenite_l1d_eco_drill (not signed off): 11 passed; not applicable: antenna; not run: ...
    PASS  bench        15 of 15 items passed
    [ERROR FLW-0981] change refused: a metal-only change keeps every cell as it is, fill and tie cells
        included: spare_044_flop_0 changed from {SDFHx1_ASAP7_75t_R 9450 56430 MX FIRM} to
        {SDFHx1_ASAP7_75t_R 5130 56430 MX PLACED}; eco_mask_unsettled_inverter (INVx2_ASAP7_75t_R) added

The sign-off checks on the drill's layout were frozen, placement, routing,
electrical, parasitics, corners, slack, clocks, sdc, constrained and
exceptions. Worst paths, from ``make eco-drill`` on sign-off's extraction of
each layout:

================================================ ========== ==========
path                                             before     after
================================================ ========== ==========
worst setup at SS                                +32.2 ps   +32.2 ps
worst hold at FF                                 +10.2 ps   +10.2 ps
setup at SS through ``_72471_``                  +518.7 ps  +474.1 ps
setup at SS through ``_72473_``                  +581.5 ps  +537.8 ps
setup at SS into ``spare_044_flop_0``            none       +599.6 ps
hold at FF through the new register and gates    none       +49.2 ps
AXI4-Lite in, setup at SS and hold at FF         +618.7,    +618.3,
                                                 +28.1 ps   +27.9 ps
================================================ ========== ==========

The comparison with the released netlist also lists 10,120 differing points
besides ``axi_bvalid``; they were not looked into, since the two proofs
through the changed RTL's synthesis decide the drill.
