R1 and R2: global-route congestion at the data channels' mouths
================================================================

R1 routed C2 with the platform's layer reserve of 0.25 on M2 to M7. Global
routing left 855 gcell edges over their adjusted capacity by 958 tracks, all
of them with free tracks left, and 752 after its repairs. The congestion map
put every one of them at the mouths of the data channels, y 90 to 110 um,
x 140 to 220 um, where the way multiplexers and store-merge logic of the two
central bank groups crowd into the channel ends. Detailed routing still
converged to 0 violations in six passes, and hold at sign-off needed more
margin than +1.7 ps, so the hold margin went from 5 to 10 ps.

.. image:: images/r1_congestion.png

A lower placement density (0.62 to 0.55, run C3) left 799 edges over, so
density was not the cause. Global routes on C3 with smaller reserves on the
upper layers showed the overflow falling from 799 to 3 edges (M2 0.20, M3 to
M7 0.10), the last three single tracks inside the two central channels, 4 um
above their bottom. A soft placement blockage over the lowest 8 um of each
data channel took those away (G7: 0 overflow, estimated setup +33.1 ps).
Both went into the flow: the reserves in the global-route hook and the mouth
blockages in the floorplan script.

R2 is the whole flow from the floorplan with these changes, followed by the
finishing stage (F1, GDS by the KLayout merge) and a scripted ECO on the
routed database (E1).

.. image:: images/r2_congestion.png

=== ============= === ========================== ============== ========== ======== ===========
run setup WNS, SS TNS hold WNS, FF, func / shift overflow edges router DRC area um2 utilization
=== ============= === ========================== ============== ========== ======== ===========
R1  +14.2 ps      0   +1.7 / -0.07 ps            752            0          31,574   48%
R2  +48.4 ps      0   -2.22 / +1.29 ps           0              0          31,578   48%
E1  +48.4 ps      0   +6.77 ps / n.m.            0              0          n.m.     48%
=== ============= === ========================== ============== ========== ======== ===========

R2's two hold misses were ``lsu_req_wdata[49]`` and ``[25]`` into
``pipeline.a_data``, whose capture flops sit 20 ps after the mean at FF while
the input's minimum delay is 0 from the mean. The ECO added 133 hold buffers,
destroyed and routed again the wires of 264 nets, and ended with 0 router
violations. Timing here is the flow's own, on OpenRCX extraction, and
area is of cells and macros. ASAP7 has no antenna rules, and the checker
reported none. The sign-off run on this layout follows in its own record.

.. image:: images/r2_routed.png
