Runs
====

Every run below is of the full-size base revision, but S7, S9, S12, G1 to
G6, S14, S15, K1 to K3, S17, S18, the restart parts of S10, S13 and S16 and
the production and compact parts of S19 and S20, which are of the restart revision
(the compact layout is its netlist in the smaller outline). Timing is at SS (0.63 V,
100 C) for setup and FF for hold, with the 5% derates and 33/8 ps of
uncertainty of the constraints. Figures before routing use placement
parasitics, routed figures the flow's OpenRCX extraction, and sign-off
figures the sign-off command's own extraction. Instances count placed
standard cells and macros without taps, fill and decap. n.m. marks a figure
that was not measured.

=== ========== ============= ========== ============== ============== ======== ============== ========== ============= ==================================
run date       netlist cells stage      setup WNS func setup TNS func hold WNS overflow edges router DRC cell area um2 record
=== ========== ============= ========== ============== ============== ======== ============== ========== ============= ==================================
P1  2026-12-19 ~40,000       placement  -101 ps        n.m.           n.m.     n.m.           n.m.       n.m.          2026-12-19-p1-placement-alias-loop
P2  2026-12-19 38,834        clock tree +0.5 ps        0              -2.0 ps  n.m.           n.m.       7,613         2026-12-19-p2-tree-line-buffers
C0  2026-12-19 38,834        clock tree +0.5 ps        0              +0.1 ps  n.m.           n.m.       7,613         2026-12-19-c2-data-macro-clock
C2  2026-12-19 35,034        clock tree +6.2 ps        0              +1.9 ps  n.m.           n.m.       6,011         2026-12-19-c2-data-macro-clock
R1  2026-12-20 35,034        route      +14.2 ps       0              -0.07 ps 752            0          6,102         2026-12-20-r2-channel-mouths
R2  2026-12-20 35,034        route      +48.4 ps       0              -2.22 ps 0              0          6,106         2026-12-20-r2-channel-mouths
E1  2026-12-20 35,034        ECO        +48.4 ps       0              +6.77 ps 0              0          n.m.          2026-12-20-r2-channel-mouths
E4  2026-12-20 35,034        ECO        +35.45 ps      0              +6.03 ps 1 track        0          6,072         2026-12-20-e4-outline-51
S1  2026-12-20 35,010        sign-off   +37.9 ps       0              +5.25 ps n.m.           0          5,804         2026-12-20-s1-clean-signoff
S2  2026-12-20 35,010        sign-off   +37.9 ps       0              +5.25 ps n.m.           0          5,804         2026-12-20-s2-signoff-pass
S3  2026-12-20 38,679        sign-off   +44.6 ps       0              +8.42 ps 1 track        0          6,677         2026-12-20-s3-four-buffers
S4  2026-12-20 38,679        sign-off   +44.6 ps       0              +8.42 ps n.m.           0          6,677         2026-12-20-s4-record
S5  2026-12-20 38,679        sign-off   +44.6 ps       0              +8.42 ps 1 track        0          6,677         2026-12-20-s5-clean-signoff
S6  2026-12-20 38,679        sign-off   +44.6 ps       0              +8.42 ps n.m.           0          6,677         2026-12-20-s6-supply-points
S7  2026-12-20 41,674        sign-off   +52.2 ps       0              +5.19 ps 1 track        0          n.m.          2026-12-20-s7-restart-layout
S8  2026-12-20 39,520        sign-off   +40.5 ps       0              +6.17 ps 1 track        0          6,712         2026-12-20-s8-base-final-rtl
S9  2026-12-20 41,674        sign-off   +52.2 ps       0              +5.19 ps 1 track        0          7,095         2026-12-20-s9-restart-record
S10 2026-12-20 both          release    as S8 and S9   0              as S8/S9 n.m.           0          as S8/S9      2026-12-20-s10-release-1.0
S11 2026-12-20 39,520        sign-off   +33.5 ps       0              +12.4 ps 3 tracks        0          6,944         2026-12-20-s11-base-spares
S12 2026-12-20 41,674        sign-off   +30.6 ps       0              +9.3 ps  1 track        0          7,302         2026-12-20-s12-restart-spares
D1  2026-12-20 39,520        metal ECO  +33.5 ps       0              +12.4 ps n.m.           0          6,944         2026-12-20-d1-eco-drill
S13 2026-12-20 both          release    as S11, S12    0              as both  n.m.           0          as S11, S12   2026-12-20-s13-release-1.1
G1  2026-12-21 41,674        sign-off   -55.1 ps       -3,023 ps      +9.3 ps  n.m.           n.m.       7,302         2026-12-21-g1-release-layout-at-1ghz
G2  2026-12-21 41,977        sign-off   +27.6 ps       0              +2.5 ps  n.m.           n.m.       n.m.          2026-12-21-g2-synthesis-at-1ghz
G3  2026-12-21 41,977        sign-off   +10.9 ps       0              +3.1 ps  n.m.           n.m.       n.m.          2026-12-21-g3-hold-delay-cells
G4  2026-12-21 41,977        sign-off   +10.2 ps       0              +1.2 ps  n.m.           n.m.       n.m.          2026-12-21-g4-spare-placement
G5  2026-12-21 41,977        sign-off   +1.4 ps        0              +10.1 ps n.m.           n.m.       n.m.          2026-12-21-g4-spare-placement
G6  2026-12-21 41,977        ECO        +1.25 ps       0              +10.5 ps n.m.           n.m.       n.m.          2026-12-21-g4-spare-placement
S14 2026-12-21 41,953        sign-off   +4.4 ps        0              +4.8 ps  n.m.           0          7,266         2026-12-21-s14-production-1ghz
S15 2026-12-21 41,953        sign-off   +43.4 ps       0              +4.8 ps  n.m.           0          7,266         2026-12-21-s15-production-900mhz
S16 2026-12-21 both          release    as S11, S14,   0              as S11,  n.m.           0          as S11, S14   2026-12-21-s16-release-1.2
                             S15                           S14
D2  2026-12-21 41,680        metal ECO  +4.5 ps        0              +4.8 ps  n.m.           0          7,266         2026-12-21-d2-eco-drill-production
K1  2026-12-21 41,953        sign-off   +7.0 ps        0              +12.4 ps 5 tracks       0          n.m.          2026-12-21-k1-compact-layouts
K2  2026-12-21 41,953        sign-off   +14.5 ps       0              +7.8 ps  1 track        0          n.m.          2026-12-21-k1-compact-layouts
K3  2026-12-21 41,953        sign-off   +24.2 ps       0              +5.6 ps  1 track        0          7,281         2026-12-21-k1-compact-layouts
S17 2026-12-21 41,953        sign-off   +24.2 ps       0              +5.6 ps  1 track        0          7,281         2026-12-21-s17-compact-signoff
S18 2026-12-21 41,953        sign-off   +63.2 ps       0              +5.6 ps  1 track        0          7,281         2026-12-21-s17-compact-signoff
S19 2026-12-21 all three     release    as S11, S14,   0              as S11,  n.m.           0          as S11, S14,  2026-12-21-s19-release-1.3
                                        S15, S17, S18                 S14, S17                           S17
S20 2026-12-22 all three     sign-off   +32.2, +64.3,  0              +10.2,   1, 1, 2 tracks 0          6,898, 7,467, 2026-12-22-s20-rtl-fixes
                                        +20.5, +53.3,                 +6.5,                                 7,410
                                        +14.3 ps                      +10.4 ps
S21 2026-12-22 all three     release    as S20         0              as S20   n.m.           0          as S20        2026-12-22-s21-release-1.4
D3  2026-12-21 39,314        metal ECO  +32.2 ps       0              +10.2 ps n.m.           0          6,898         2026-12-21-d3-eco-drill-new-base
=== ========== ============= ========== ============== ============== ======== ============== ========== ============= ==================================

The cell areas of C2 to E4 are the layout's cells, taps and macros less the
macros' 25,472 um2, and those of S1 to S3 are the sign-off command's cell
area without taps. S3 and the runs after it have four line buffers and the
taller outline, the runs before it three.

S7 gives the last of its three restart layouts, judged with sign-off's timing
checks only. S10, S13 and S16 are the release runs of both revisions from a
clean checkout, of releases 1.0, 1.1 and 1.2, and S19 that of release 1.3,
the base, production and compact layouts.
S11 and the runs after it carry spare cells. D1 is the ECO drill, a
metal-only change of S11's layout that is never released, judged with
sign-off's frozen, routing, electrical and timing checks only. D2 is the
drill on the production layout at 1 GHz, given the whole sign-off run.
S14 and S15 sign off the production layout, the restart revision laid out
for 1 GHz, at 1 GHz and at 900 MHz. G1 to G6 are of the restart revision at
the 1 GHz grade (core clock
1.000 ns), judged with sign-off's timing checks only (G1 and G2 the whole
timing group, G3 to G5 the slack check) on signoff/wulfenite_l1d_1ghz.toml;
G6 was stopped on the flow's own figures. G1 is release 1.1's restart layout
unchanged, its TNS the sum of the 200 missing endpoints. K1 to K3 are the
compact layout, the restart revision's 1 GHz netlist in the smaller outline,
judged at 1 GHz with sign-off's slack check (K3's figures from S17, the
whole sign-off run of the same layout); S17 and S18 sign it off at 1 GHz and
900 MHz.
S20 builds the three layouts again from the RTL that mends three defects of
release 1.3 and signs off the base at 900 MHz, the production layout at 900
MHz and 1 GHz and the compact layout at 900 MHz and 1 GHz, in that order in
its setup and hold columns (hold once a layout); its cell areas are the
base's, the production layout's and the compact layout's. D3 is D1's drill
on the base layout of S20. S21 is the release run of release 1.4, which
built the three layouts of S20 byte for byte.
