C0 to C2: hold padding on the data macros
=========================================

C0 is the clock-tree stage of P2, read again with placement parasitics.
Hold repair had added 9,410 delay and buffer cells, nearly all on the data
macros' write-data and address pins. The cause was the macros' clock. Their
clock pins sit at the north end of their channels, 60 to 70 um from the
nearest register-tree leaf, and all four macros of a bank group hung on one
leaf (36 sinks, 134 fF). The macros were clocked 150 to 280 ps after the
registers (data_array.group[3].way_ram[0] at 398 ps against 232 ps), so every
path into them needed up to 14 hold buffers to cover the 50 ps hold time.

The data macros now get a branch of their own from the clock port, built
after the tree: a trunk buffer beside the root, one buffer under each bank
group sized by timing among BUFx2 to BUFx16f so that its four macros arrive
20 ps before the registers' mean at SS, and one BUFx12f at the top of each
channel for its two macros. The plan allows the data macros up to 30 ps
ahead of their channel flops. The tag and reverse-index macros stay on their
nearest leaf, 5 to 30 um away. C1 is that change with a new synthesis (three
line buffers). C2 adds the scan enable as a switching input in repair, so
that shift paths get their hold repair too.

=== ============= ===== ============== =========== ========= ===========
run setup WNS, SS TNS   hold, FF       hold cells  instances utilization
                        func / shift               with taps
=== ============= ===== ============== =========== ========= ===========
C0  +0.5 ps       0     +0.1 / n.m.    9,410       64,459    51%
C1  +9.8 ps       0     +5.1 / n.m.    248         50,474    48%
C2  +6.2 ps       0     +2.9 / +1.9 ps 242         50,488    48%
=== ============= ===== ============== =========== ========= ===========

Data macros in C1 arrive at 247.5 to 256.1 ps against a register mean of
273.2 ps. Parasitics are estimated from placement. C0 is at four line
buffers, C1 and C2 at three, so the instance counts differ by the netlist as
well as by the padding.
