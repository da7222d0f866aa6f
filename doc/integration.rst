Wulfenite-L1D integration notes
===============================

Wulfenite-L1D is the 64 KB level-one data cache of one application core,
delivered as the hard block ``wulfenite_l1d`` in ASAP7 for 900 MHz. The chip
carries eight, one for each core. The load-store unit (LSU) and the data TLB
connect on the south edge, the private L2 on the north edge and the
AXI4-Lite interconnect on the west edge. The ports and registers are
specified in *Wulfenite-L1D interface*, and the design in *Wulfenite-L1D
specification*.

The block is handed over in two revisions that share one outline and one pin
placement. The restart revision adds early restart, which changes the LSU
protocol but no port. A compact derivative of the restart revision has the
same ports on the same edges in the same order in a smaller outline (section
The compact derivative).

========= =========== ================= =========== ========================= ======
revision  stepping    ``EARLY_RESTART`` INFO bit 8  state                     run
========= =========== ================= =========== ========================= ======
base      first       0                 0           signed off (SIGNOFF PASS) S20
restart   production  1                 1           signed off (SIGNOFF PASS) S20
========= =========== ================= =========== ========================= ======

Every measured figure below names the run that gave it, from the project's run
records. The figures come from run S20, which built and signed off the
base's layout at 900 MHz, the restart revision's production layout at
900 MHz and 1 GHz and its compact layout at both grades. The project's own
checks of clock tree, utilization, scan and spares ran on the same layouts.
The SRAM macros have a typical timing and power view only, so figures of
power, IR drop and timing through a macro pin are estimates and are marked
so.

Outline
-------

The die is a rectangle with its long edges north and south. The sixteen data
macros form one row along the north edge of the core, and the eight tag and
reverse-index macros stand in the south half, centred on the clock pin.

============================ ================================================== ==========
quantity                     value                                              from
============================ ================================================== ==========
die                          359.856 x 183.060 um (1.97:1), 65,875.2 um2        S20
core                         inset 2.160 um on each side, 355.536 x 178.740 um, S20
                             63,548.5 um2
standard-cell rows           662 rows of 0.270 um                               layout
data macros                  16 of 16.72 x 84.0 um (fakeram_256x128)            layout
tag and reverse-index macros 8 of 8.93 x 42.0 um (fakeram7_256x34)              layout
signal layers                M2 to M7, M1 inside the cells                      S20
power layers                 M8 and M9                                          layout
============================ ================================================== ==========

The block's signal wiring may use M2 to M7 anywhere in the outline, and M8
and M9 carry its grid and the bumps, so no chip wiring crosses the block.

========= ================= ============ =========== =========== ======
revision  synthesized cells utilization  instances   SLVT share  run
========= ================= ============ =========== =========== ======
base      39,314            51.37%       49,171      2.8%        S20
restart   42,388            52.26%       53,109      2.9%        S20
========= ================= ============ =========== =========== ======

Utilization counts standard cells, taps and macros over the core. Instances
count placed standard cells and macros, without taps, fill and decap cells,
and include the spare cells and their tie cells (2,008 in the base, 1,806 in
the restart's production layout).
Synthesized cells are the sign-off command's count of the synthesized netlist,
and the SLVT share is that of the placed standard cells.

Pins
----

Every pin has a fixed position from one pin table, which both revisions use.
LSU and TLB pins lie on the south edge on M5 around the clock pin, the L2
pins on the north edge on M5, the AXI4-Lite pins and ``clk_axi_en`` on the
west edge on M4, and the scan pins on the east edge on M4. The low 128 bits
of each L2 beat lie on the west half of the north edge and the high 128 bits
on the east half, with fill and eviction bits alternating.

Positions are measured along the edge from the die's south-west corner. For a
bus they give its lowest and its highest bit and the step between adjacent
bits. Each pin is a rectangle 0.024 um wide and 0.384 um deep at the die
edge, on the routing track of its layer nearest to the table's position
(M4 and M5 have a 0.048 um pitch), so it lies within 0.024 um of that
position. The LEF abstract holds the placed shapes.

.. begin generated pin table

The tables below are generated from the pin table flow/pins.txt by
scripts/pin_table.tcl (``make docs``), and ``make check-docs`` fails when
they differ from it. They are not edited by hand.

.. table:: Pins on each edge

   ===== ===== ====
   edge  layer pins
   ===== ===== ====
   south M5    205
   north M5    603
   west  M4    100
   east  M4    17
   all         925
   ===== ===== ====

.. table:: Clocks and core reset

   ============== ===== ===== ==== ============ ============= =========
   port           edge  layer pins low bit (um) high bit (um) step (um)
   ============== ===== ===== ==== ============ ============= =========
   ``clk``        south M5    1    179.928
   ``rst_n``      south M5    1    181.080
   ``clk_axi_en`` west  M4    1    8.064
   ============== ===== ===== ==== ============ ============= =========

.. table:: Load-store unit

   ======================== ===== ===== ==== ============ ============= =========
   port                     edge  layer pins low bit (um) high bit (um) step (um)
   ======================== ===== ===== ==== ============ ============= =========
   ``lsu_req_valid``        south M5    1    178.776
   ``lsu_req_store``        south M5    1    178.200
   ``lsu_req_signed``       south M5    1    177.624
   ``lsu_req_size[1:0]``    south M5    2    177.048      176.472       -0.576
   ``lsu_req_id[3:0]``      south M5    4    175.896      174.168       -0.576
   ``lsu_req_vaddr[13:0]``  south M5    14   173.592      166.104       -0.576
   ``lsu_req_wdata[63:0]``  south M5    64   145.944      109.656       -0.576
   ``lsu_req_ready``        south M5    1    182.232
   ``lsu_resp_valid``       south M5    1    182.808
   ``lsu_resp_status[1:0]`` south M5    2    183.384      183.960       0.576
   ``lsu_resp_id[3:0]``     south M5    4    184.536      186.264       0.576
   ``lsu_resp_buffer[3:0]`` south M5    4    186.840      188.568       0.576
   ``lsu_resp_forward``     south M5    1    189.144
   ``lsu_wake_valid``       south M5    1    189.720
   ``lsu_wake_buffer[3:0]`` south M5    4    190.296      192.024       0.576
   ``lsu_resp_data[63:0]``  south M5    64   192.600      228.888       0.576
   ======================== ===== ===== ==== ============ ============= =========

.. table:: Data TLB

   ================= ===== ===== ==== ============ ============= =========
   port              edge  layer pins low bit (um) high bit (um) step (um)
   ================= ===== ===== ==== ============ ============= =========
   ``tlb_hit``       south M5    1    165.528
   ``tlb_fault``     south M5    1    164.952
   ``tlb_ppn[31:0]`` south M5    32   164.376      146.520       -0.576
   ================= ===== ===== ==== ============ ============= =========

.. table:: L2 channels

   ========================== ===== ===== ==== ============ ============= =========
   port                       edge  layer pins low bit (um) high bit (um) step (um)
   ========================== ===== ===== ==== ============ ============= =========
   ``l2_fill_data[127:0]``    north M5    128  6.264        152.568       1.152
   ``l2_evict_data[127:0]``   north M5    128  6.840        153.144       1.152
   ``l2_miss_valid``          north M5    1    153.720
   ``l2_miss_ready``          north M5    1    154.296
   ``l2_miss_half``           north M5    1    154.872
   ``l2_miss_buffer[2:0]``    north M5    3    155.448      156.600       0.576
   ``l2_miss_addr[37:0]``     north M5    38   157.176      178.488       0.576
   ``l2_fill_valid``          north M5    1    179.064
   ``l2_fill_ready``          north M5    1    179.640
   ``l2_fill_half``           north M5    1    180.216
   ``l2_fill_buffer[2:0]``    north M5    3    180.792      181.944       0.576
   ``l2_evict_valid``         north M5    1    182.520
   ``l2_evict_ready``         north M5    1    183.096
   ``l2_evict_half``          north M5    1    183.672
   ``l2_evict_addr[37:0]``    north M5    38   184.248      205.560       0.576
   ``l2_fill_data[255:128]``  north M5    128  206.136      352.440       1.152
   ``l2_evict_data[255:128]`` north M5    128  206.712      353.016       1.152
   ========================== ===== ===== ==== ============ ============= =========

.. table:: AXI4-Lite slave and its reset

   =================== ==== ===== ==== ============ ============= =========
   port                edge layer pins low bit (um) high bit (um) step (um)
   =================== ==== ===== ==== ============ ============= =========
   ``axi_aresetn``     west M4    1    8.832
   ``axi_awvalid``     west M4    1    9.600
   ``axi_awready``     west M4    1    10.368
   ``axi_awaddr[7:0]`` west M4    8    11.136       16.512        0.768
   ``axi_wvalid``      west M4    1    17.280
   ``axi_wready``      west M4    1    18.048
   ``axi_wstrb[3:0]``  west M4    4    18.816       21.120        0.768
   ``axi_wdata[31:0]`` west M4    32   21.888       45.696        0.768
   ``axi_bvalid``      west M4    1    46.464
   ``axi_bready``      west M4    1    47.232
   ``axi_bresp[1:0]``  west M4    2    48.000       48.768        0.768
   ``axi_arvalid``     west M4    1    49.536
   ``axi_arready``     west M4    1    50.304
   ``axi_araddr[7:0]`` west M4    8    51.072       56.448        0.768
   ``axi_rvalid``      west M4    1    57.216
   ``axi_rready``      west M4    1    57.984
   ``axi_rresp[1:0]``  west M4    2    58.752       59.520        0.768
   ``axi_rdata[31:0]`` west M4    32   60.288       84.096        0.768
   =================== ==== ===== ==== ============ ============= =========

.. table:: Scan

   ================= ==== ===== ==== ============ ============= =========
   port              edge layer pins low bit (um) high bit (um) step (um)
   ================= ==== ===== ==== ============ ============= =========
   ``scan_en``       east M4    1    5.000
   ``scan_in[7:0]``  east M4    8    10.000       80.000        10.000
   ``scan_out[7:0]`` east M4    8    15.000       85.000        10.000
   ================= ==== ===== ==== ============ ============= =========

.. end generated pin table

Pins of the compact layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact revision has the same pins as the base, on the same edges and
layers and in the same order along each edge. The tables below give their
positions as placed in the compact layout's floorplan. Each position and
step of the base's pin table is scaled by 0.934424 along the south and north
edges and by 0.929204 along the west and east edges, and the pin is then put
on the nearest track of its layer. The steps within a bus therefore vary by
up to one track, and only the positions of the lowest and the highest bit are
given. Positions are measured from the die's south-west corner, as above.

.. begin generated compact pin table

The tables below are generated from the floorplan
build/compact/flow/floorplan.def and the pin table flow/pins.txt by
scripts/pin_table_def.tcl (``make docs-compact``), and
``make check-docs-compact`` fails when they differ from that floorplan.
They are not edited by hand. The die of this layout is
336.258 x 170.100 um.

.. table:: Clocks and core reset

   ============== ===== ===== ==== ============ =============
   port           edge  layer pins low bit (um) high bit (um)
   ============== ===== ===== ==== ============ =============
   ``clk``        south M5    1    168.108
   ``rst_n``      south M5    1    169.212
   ``clk_axi_en`` west  M4    1    7.500
   ============== ===== ===== ==== ============ =============

.. table:: Load-store unit

   ======================== ===== ===== ==== ============ =============
   port                     edge  layer pins low bit (um) high bit (um)
   ======================== ===== ===== ==== ============ =============
   ``lsu_req_valid``        south M5    1    167.052
   ``lsu_req_store``        south M5    1    166.524
   ``lsu_req_signed``       south M5    1    165.996
   ``lsu_req_size[1:0]``    south M5    2    165.420      164.892
   ``lsu_req_id[3:0]``      south M5    4    164.364      162.732
   ``lsu_req_vaddr[13:0]``  south M5    14   162.204      155.196
   ``lsu_req_wdata[63:0]``  south M5    64   136.380      102.444
   ``lsu_req_ready``        south M5    1    170.268
   ``lsu_resp_valid``       south M5    1    170.844
   ``lsu_resp_status[1:0]`` south M5    2    171.372      171.900
   ``lsu_resp_id[3:0]``     south M5    4    172.428      174.060
   ``lsu_resp_buffer[3:0]`` south M5    4    174.588      176.220
   ``lsu_resp_forward``     south M5    1    176.748
   ``lsu_wake_valid``       south M5    1    177.276
   ``lsu_wake_buffer[3:0]`` south M5    4    177.804      179.436
   ``lsu_resp_data[63:0]``  south M5    64   179.964      213.900
   ======================== ===== ===== ==== ============ =============

.. table:: Data TLB

   ================= ===== ===== ==== ============ =============
   port              edge  layer pins low bit (um) high bit (um)
   ================= ===== ===== ==== ============ =============
   ``tlb_hit``       south M5    1    154.668
   ``tlb_fault``     south M5    1    154.140
   ``tlb_ppn[31:0]`` south M5    32   153.612      136.908
   ================= ===== ===== ==== ============ =============

.. table:: L2 channels

   ========================== ===== ===== ==== ============ =============
   port                       edge  layer pins low bit (um) high bit (um)
   ========================== ===== ===== ==== ============ =============
   ``l2_fill_data[127:0]``    north M5    128  5.868        142.572
   ``l2_evict_data[127:0]``   north M5    128  6.396        143.100
   ``l2_miss_valid``          north M5    1    143.628
   ``l2_miss_ready``          north M5    1    144.156
   ``l2_miss_half``           north M5    1    144.732
   ``l2_miss_buffer[2:0]``    north M5    3    145.260      146.316
   ``l2_miss_addr[37:0]``     north M5    38   146.892      166.764
   ``l2_fill_valid``          north M5    1    167.340
   ``l2_fill_ready``          north M5    1    167.868
   ``l2_fill_half``           north M5    1    168.396
   ``l2_fill_buffer[2:0]``    north M5    3    168.924      170.028
   ``l2_evict_valid``         north M5    1    170.556
   ``l2_evict_ready``         north M5    1    171.084
   ``l2_evict_half``          north M5    1    171.612
   ``l2_evict_addr[37:0]``    north M5    38   172.188      192.060
   ``l2_fill_data[255:128]``  north M5    128  192.636      329.340
   ``l2_evict_data[255:128]`` north M5    128  193.164      329.868
   ========================== ===== ===== ==== ============ =============

.. table:: AXI4-Lite slave and its reset

   =================== ==== ===== ==== ============ =============
   port                edge layer pins low bit (um) high bit (um)
   =================== ==== ===== ==== ============ =============
   ``axi_aresetn``     west M4    1    8.220
   ``axi_awvalid``     west M4    1    8.940
   ``axi_awready``     west M4    1    9.612
   ``axi_awaddr[7:0]`` west M4    8    10.332       15.324
   ``axi_wvalid``      west M4    1    16.044
   ``axi_wready``      west M4    1    16.764
   ``axi_wstrb[3:0]``  west M4    4    17.484       19.644
   ``axi_wdata[31:0]`` west M4    32   20.316       42.444
   ``axi_bvalid``      west M4    1    43.164
   ``axi_bready``      west M4    1    43.884
   ``axi_bresp[1:0]``  west M4    2    44.604       45.324
   ``axi_arvalid``     west M4    1    46.044
   ``axi_arready``     west M4    1    46.764
   ``axi_araddr[7:0]`` west M4    8    47.436       52.476
   ``axi_rvalid``      west M4    1    53.148
   ``axi_rready``      west M4    1    53.868
   ``axi_rresp[1:0]``  west M4    2    54.588       55.308
   ``axi_rdata[31:0]`` west M4    32   56.028       78.156
   =================== ==== ===== ==== ============ =============

.. table:: Scan

   ================= ==== ===== ==== ============ =============
   port              edge layer pins low bit (um) high bit (um)
   ================= ==== ===== ==== ============ =============
   ``scan_en``       east M4    1    4.668
   ``scan_in[7:0]``  east M4    8    9.276        74.316
   ``scan_out[7:0]`` east M4    8    13.932       78.972
   ================= ==== ===== ==== ============ =============

.. end generated compact pin table

Power
-----

The block has one supply, VDD and VSS, and no power domains or switches. It
is fed from the chip's bumps, whose 16 um pads sit on the block's M9 straps.
There is one pad of each rail every 50 um in x and y, with the two rails
25 um apart in x, in an array centred on the die.

====== ====== =================================== =================== =====
rail   pad    x of the pad centres (um)           y (um)              count
====== ====== =================================== =================== =====
VDD    16 um  17.428 + 50 *i*, *i* = 0 to 6       16.53 + 50 *j*,     28
                                                  *j* = 0 to 3
VSS    16 um  42.428 + 50 *i*, *i* = 0 to 6       16.53 + 50 *j*,     28
                                                  *j* = 0 to 3
====== ====== =================================== =================== =====

The array has as many columns as fit the die width at a 25 um pitch with a
pad's width to spare, (359.856 - 16) / 25 + 1 = 14, and as many rows as fit
the height at 50 um, (183.060 - 16) / 50 + 1 = 4, both rounded down before
the one is added. The sign-off configuration of both revisions feeds each
rail at six points centred on each of its pads, three 5 um apart along each
of the two M9 straps.

====== ========== ========== ======================== ===============================
layer  direction  width (um) pitch (um)               use
====== ========== ========== ======================== ===============================
M1, M2 horizontal 0.018      one cell row             rails of the standard cells
M5     vertical   0.216      4.32, a VDD and VSS pair straps over the core, down to
                                                      the rails and macro pins
M5     vertical   0.120      3.6, a pair              straps over the macros, on
                                                      their M4 supply pins
M6     horizontal 0.288      5.4, a pair              straps
M7     vertical   0.288      10.8, a pair             straps
M8     horizontal 1.6        10.8, a pair             mesh
M9     vertical   1.6        two under each pad       4 um either side of the pad
                             column, columns 25 um    centre, of the column's rail
                             apart
====== ========== ========== ======================== ===============================

Power is taken from the testbench's workload run (loads and stores that hit
without bank conflict, at 900 MHz) on the final netlist at the typical
corner. The macros' share includes the specification's allowance of 4 mW for
each data macro and 1.5 mW for each tag or reverse-index macro (76 mW in
all), added at full rate to their typical-only model.

========== ================= ================= ===================== ============ =====
layout     supply power      of it macros      static IR drop, worst left to the  run
                                               rail                  chip
========== ================= ================= ===================== ============ =====
base,      160.26 mW         139.19 mW         1.70% (11.9 mV)       1.30 points  S20
900 MHz    (estimate)        (estimate)        (estimate)
restart,   161.27 mW         139.39 mW         1.69% (11.9 mV)       1.31 points  S20
900 MHz    (estimate)        (estimate)        (estimate)
restart,   178.83 mW         154.53 mW         1.88% (13.2 mV)       1.12 points  S20
1 GHz      (estimate)        (estimate)        (estimate)
========== ================= ================= ===================== ============ =====

At the typical 0.7 V the block draws about 230 mA on each rail at 900 MHz
and about 255 mA at 1 GHz. The IR drop is counted from the pads down, and a
drop above the pads, in the bumps and the package, adds to it. With a limit
of 3% for the whole path, the last column is what each layout and grade
leaves to the chip above the pads.

The drop depends on where the grid is fed. Run S6 rebuilt the S5 layout,
which came out equal to the last digit, and measured its drop again with the
supply points centred on the pads in place of older points on the same M9
straps 2.43 um further south. The older points had been written for the
outline before it grew by 18 cell rows. The drop on the worst rail changed
as below (estimates).

================================== ================= =====
supply points on the S5 layout     static IR drop    run
================================== ================= =====
2.43 um south of the pad centres   1.96% (13.7 mV)   S5
centred on the pads                1.75% (12.2 mV)   S6
================================== ================= =====

Clocks
------

============ ========================================== ========= ========= ========================================
clock        source                                     frequency period    clocks
============ ========================================== ========= ========= ========================================
``clk``      pin ``clk``, south edge, x = 179.928 um    900 MHz   1.111 ns  every register outside the AXI4-Lite
                                                        (1 GHz)   (1.000)   slave, and the 24 macros
``clk_axi``  ``clk`` through a clock gate inside the    450 MHz   2.222 ns  the AXI4-Lite slave and its registers
             block, opened by ``clk_axi_en``            (500 MHz) (2.000)
============ ========================================== ========= ========= ========================================

The two clocks are synchronous and no synchronizer is used. The chip divides
its core clock for the AXI4-Lite interconnect and drives ``clk_axi_en`` high
in each ``clk`` cycle that ends on a rising edge of that divided clock, and
low in the other cycles. Each rising edge of ``clk_axi`` then coincides with
a rising edge of ``clk`` and with the divided clock's edge at the AXI4-Lite
master, which samples and drives the ``axi_`` ports at those edges.
``clk_axi_en`` is timed against ``clk`` with the 555 ps input budget below
(500 ps in the 1 GHz grade, in brackets).
Sign-off timed ``clk_axi`` as ``clk`` divided by two (a generated clock on
edges 1, 2 and 5 of ``clk``), so the enable must be high in every second
cycle and no other pattern is timed.

``clk`` reaches the registers and macro clock pins through one tree from the
pin, in which a separate branch clocks the data macros about 20 ps early.
``clk_axi`` has a small tree after the gate. The figures below are at SS
without derates, from the project's clock check.

========= ================= ============ ================== ============= ======
revision  ``clk``, latest   ``clk``      ``clk_axi``, from  ``clk_axi``   run
          arrival           skew         the gate, latest   skew
========= ================= ============ ================== ============= ======
base      255.3 ps          30.3 ps      66.9 ps            4.5 ps        S20
restart   251.1 ps          28.4 ps      61.7 ps            1.4 ps        S20
========= ================= ============ ================== ============= ======

The mean arrival of ``clk`` at the registers, from which the port budgets
count, therefore lies between 225.0 ps (the latest arrival less the skew) and
255.3 ps after the pin in the base revision, and between 222.7 ps and
251.1 ps in the restart revision's production layout. Each revision has a
clock tree of its own, so the chip's clock tree is balanced with the views of
the revision that it carries.

Resets
------

Each clock domain has a synchronous, active-low reset, and either can
be asserted alone. No register of the block has an asynchronous reset.

=============== =========== ========================================= =========================================
reset           sampled on  low from the first edge that samples it   keeps working
                            low
=============== =========== ========================================= =========================================
``rst_n``       ``clk``     ``lsu_req_ready``, ``lsu_resp_valid``,    the AXI4-Lite slave
                            ``lsu_wake_valid``, ``l2_fill_ready``,
                            ``l2_miss_valid``, ``l2_evict_valid``
``axi_aresetn`` ``clk_axi`` ``axi_awready``, ``axi_wready``,          the LSU and L2 ports and a running flush
                            ``axi_arready``, ``axi_bvalid``,
                            ``axi_rvalid``
=============== =========== ========================================= =========================================

A transfer that completes at the first reset edge is abandoned by both sides.
The LSU and the cache's side of the L2 must be reset with ``rst_n``, because
no response, wake-up, fill or eviction begun before the reset is continued
after it, and the AXI4-Lite master with ``axi_aresetn``.

After ``rst_n`` rises the block clears the valid bits of all 256 tag and
reverse-index sets, one set a cycle. ``lsu_req_ready`` goes high 257 cycles
after the first edge that samples ``rst_n`` high, so the first request can
be accepted at the 259th edge counting that edge as the first. Meanwhile
``FLUSH`` reads bit 1 set and the counters read zero. Because the sweep
invalidates all lines, dirty data held when ``rst_n`` falls is lost. Data
that must outlive a core reset is written back first with a flush, whose end
shows as ``FLUSH`` bit 0 reading 0, and a flush still running when ``rst_n``
falls is abandoned.

A reset of ``axi_aresetn`` alone returns the way-disable mask to 0000 at
once and leaves the cache serving the LSU and L2. A reset of either domain
alone starts no flush. What each register reads during either reset is given
in *Wulfenite-L1D interface*, section Resets.

Port budgets
------------

The block assumes the budgets below for the logic and wiring outside it, and
the chip must keep each port within them. They count from the mean arrival of
the port's clock at the block's registers. The block's part of the cycle is
the rest, of which 33 ps is setup uncertainty. The split of that part inside
the block is derived in *Wulfenite-L1D specification*, section Timing
budgets.

================================================ =========== ============= =========== ============= ============================
ports                                            clock       outside the   inside the  at 1 GHz,     outside party
                                                             block         block       outside and
                                                                                       inside
================================================ =========== ============= =========== ============= ============================
``lsu_`` inputs (request)                        ``clk``     722 ps        389 ps      650, 350 ps   LSU address generation
``lsu_`` outputs (response, load data, wake-up)  ``clk``     722 ps        389 ps      650, 350 ps   LSU bypass network
``tlb_`` inputs                                  ``clk``     555 ps        556 ps      500, 500 ps   data TLB
``l2_`` inputs (fill, miss and eviction ready)   ``clk``     445 ps        666 ps      401, 599 ps   L2
``l2_`` outputs (miss, eviction, fill ready)     ``clk``     445 ps        666 ps      401, 599 ps   L2
``axi_`` inputs and ``axi_aresetn``              ``clk_axi`` 1,110 ps      1,112 ps    1,000, 1,000  AXI4-Lite interconnect
                                                                                       ps
``axi_`` outputs                                 ``clk_axi`` 1,110 ps      1,112 ps    1,000, 1,000  AXI4-Lite interconnect
                                                                                       ps
``rst_n``, ``clk_axi_en`` and the scan ports     ``clk``     555 ps        556 ps      500, 500 ps   reset and clock control, test
every port in scan shift                         ``clk``     5,000 ps      5,000 ps    as at 900 MHz test
                                                 (10 ns)
================================================ =========== ============= =========== ============= ============================

The columns before the last but one are the 900 MHz grade's, which the base
and the production layout meet; the production layout meets the 1 GHz
grade's as well. Each 1 GHz budget keeps the 900 MHz grade's share of the
cycle, rounded up to the picosecond.

The minimum delay is 0 ps on all ports. An input may change from the mean
clock arrival at the block's registers on, and an output does not change
before it, so hold across the boundary rests on the chip's skew between the
block's clock and its peers'. Each input is timed as driven by a
BUFx4_ASAP7_75t_L and each output as loaded with 5 fF, so a weaker driver or a
heavier load at the chip level is buffered next to the pin.

Every output is driven from a register, ``scan_out`` from the last flop of its
chain. The LSU request reaches the tag macros' address pins in the cycle it
arrives, so its setup time ends at macro pins and is an estimate. At the chip
level the block is timed with its Liberty views, whose arcs start and end at
the ``clk`` pin and so include the insertion delay.

============ ============ ============ ============ ============ ============= ======
layout       setup slack, setup slack, setup slack, hold slack,  hold slack,   run
             ``func``, SS ``func``, TT ``func``, FF ``func``, FF ``shift``, FF
============ ============ ============ ============ ============ ============= ======
base         +32.2 ps     +113.4 ps    +158.0 ps    +10.2 ps     +10.2 ps      S20
production,  +64.3 ps     +133.7 ps    +173.0 ps    +6.5 ps      +6.4 ps       S20
900 MHz
production,  +20.5 ps     +94.7 ps     +134.0 ps    +6.5 ps      +6.4 ps       S20
1 GHz
============ ============ ============ ============ ============ ============= ======

At 900 MHz the LSU request into the tag macros is the worst setup path at SS
in both layouts. At 1 GHz the carry of the ``SAME_SET_STALLS`` counter is,
with the LSU request at +25.3 ps. The worst path of each class is listed in
run S20, with excerpts of each path in runs/figures/ and, at 1 GHz,
runs/figures/restart/.

Scan
----

The block has eight scan chains of SDFH flops, from ``scan_in[i]`` to
``scan_out[i]`` on the east edge, equal in length within one flop. They are
stitched by location after the first global placement. The flops are sorted
from south to north into eight bands of equal count, chain 0 in the
southernmost. Each chain runs west through the upper half of its band and
back east through the lower half. Every stage runs from a flop's inverted
output QN to the next flop's SI, so every flop inverts, and buffers,
inverters and delay cells added by hold repair can lie between them. The
views hold no chain description, so the order and polarity of each chain are
traced from the netlist, as the project's scan check does.

``scan_en`` has a separate buffer tree and also drives the test enable of the
clock gates, so in shift the AXI4-Lite registers shift on ``clk`` whatever
``clk_axi_en`` is. In functional operation ``scan_en`` must be 0.

Shift runs on ``clk`` at 100 MHz (10 ns) in the mode ``shift``, with 5 ns of
port budget in and out.

========================== ============================ ============================
item                       base, S20                    restart, S20
========================== ============================ ============================
scan flops                 7,980                        8,310
chain length               four of 998 and four of 997  six of 1,039 and two of
                           flops                        1,038 flops
setup slack in shift, SS   +4,456.9 ps                  +4,455.5 ps
hold slack in shift, FF    +10.2 ps                     +6.4 ps
shift simulation           all 8 chains, no bit wrong   all 8 chains, no bit wrong
========================== ============================ ============================

Loading all chains takes as many cycles of 10 ns as the longest chain has
flops, 998 in the base revision and 1,039 in the restart revision.

Views
-----

``make views REVISION=base`` and ``make views REVISION=restart`` write the
hand-off views of a revision from its finished layout, after the ECO stage,
into build/views/base/ and build/views/restart/. The base's views are
written with the 900 MHz constraints and the production layout's with the
1 GHz constraints, the grade it was laid out for. The clock period and port
budgets are in the SDC views only; a chip that runs the production layout at
900 MHz takes the 900 MHz grade's period and budgets (Port budgets) in its
own constraints. Whether the Liberty arcs change with the grade was not
checked. They never start the layout
themselves, and ``make signoff`` builds them for both revisions after the
sign-off. None of them is committed. Each view is read back when it is built,
and the build fails when a view cannot be read or does not match the
netlist's ports and the die.

============ ======================================================== ==================
view         contents                                                 corners or modes
============ ======================================================== ==================
GDS          the merged layout as sign-off reads it, with empty cells one
             for the SRAM macros, because the PDK has no SRAM layout
LEF abstract the outline, the signal pins on M4 (west and east edges)  one
             and M5 (south and north edges), VDD and VSS pins on the
             M9 straps, and obstructions over the whole outline on M1
             to M9
Liberty      timing model of the ports against ``clk``, written from  slow (SS 0.63 V
             the routed layout with the functional constraints        100 C), fast (FF)
netlist      Verilog netlist of the final layout with the stitched    one
             scan chains, without physical-only cells (taps, fill and
             decap)
SPEF         parasitics of the final layout from the flow's           slow, fast
             extraction, whose single RC model serves both corners
             (sign-off extracts its own)
SDC          the constraints of each mode as the timer read them on   ``func``, ``shift``
             the finished layout at SS, written out again
============ ======================================================== ==================

Every arc of the Liberty models is against ``clk``, and the models hold no
``clk_axi``. The chip therefore gives the ``axi_`` ports and ``axi_aresetn``
their two-cycle timing itself, as the block's constraints do with ``clk``
divided by two. The setup and hold arcs include the 5% derate of the
functional constraints, and the clock-to-output arcs include none, which the
chip's own derating of the block must take into account. The models are
written in the functional mode, so ``scan_en`` has no arc and shift is timed
on the netlist with the SPEF and the ``shift`` SDC. Each corner's model is
written by a timer session of its own that loads only that corner's
libraries, from a copy of the functional constraints without
``set_driving_cell``, so that no arc carries the other corner's delays or a
driver of the clock port. In run S20 the compact layout's fast model gives
``lsu_resp_valid`` a clock to output of 196 to 340 ps over its rise and fall
tables, against 349 to 639 ps in the slow model.

The arcs start and end at the ``clk`` pin and hold the block's clock tree,
whose least and greatest delay the models also give. The models must be read
with a propagated clock. With an ideal clock the timer takes the tree off the
clock-to-output arcs, and where both corners are loaded it takes off the other
corner's tree.

The SDC files hold plain numbers and need none of the procedures that the
committed constraints call. Their clocks are propagated, and every port delay
refers to the clock pin of one register (``-reference_pin``), which the
constraints chose at SS to stand for the mean arrival of the port's clock at
the block's registers.

Both Liberty corners use the SRAMs' typical-only model, so arcs whose paths
pass through a macro pin, such as the LSU request into the tag macros, are
estimates.

Revisions
---------

The two revisions have the same ports, the same outline and the same pin
placement. ``lsu_resp_forward`` is a port of both and is always 0 in the
base revision. The restart revision's sign-off configuration holds its
outline, pins and pin order equal to those of the base layout, and S20
found them equal. The two LEF abstracts are therefore
interchangeable. Software can tell the revisions apart by ``INFO`` bit 8.

They differ in the LSU protocol. In the restart revision a load miss
answered WAIT can receive a second response, the forwarded response, with
status DONE, ``lsu_resp_forward`` set, the load's ``lsu_resp_id`` and its
data. It comes before the wake-up of the buffer that the load waits on, in a
cycle in which no other request is answered, and outside the order of the
other responses. A load that receives it is complete and must not be issued
again. A load that receives none is issued again after the wake-up, as in the
base revision. Several loads waiting on one fill each receive their own
forwarded response or none, and stores never receive one.

============================================ ================================= =====================================
rule                                         base                              restart
============================================ ================================= =====================================
responses to a load miss answered WAIT       none until it is issued again     a forwarded response before the
                                                                               wake-up, or none
``lsu_req_id`` of a load answered WAIT       free once the WAIT is answered    kept for that load alone from its
                                                                               acceptance until its forwarded
                                                                               response or the wake-up
responses in order of acceptance             all                               all but forwarded responses
============================================ ================================= =====================================

The testbench measured the load-to-use times below in both sign-off runs.
The forwarded load's time counts from its request to its forwarded response,
with L2 taking the miss request at once and sending the critical half one
cycle later.

========================================= ============ ============
load                                      base, S20    restart, S20
========================================= ============ ============
hit without bank conflict                 5 cycles     5 cycles
miss answered by a forwarded response     not possible 10 cycles
========================================= ============ ============

The restart revision ships only once the core team has approved this change
of the replay protocol, because the LSU must keep the id of a waiting load
and must not issue again a load that has been answered. Until then the base
revision is the one to integrate, although both revisions are signed off.

Spare cells
-----------

Both revisions carry spare cells for metal-only changes after tape-out, 1,744
in the base and 1,562 in the production layout, in clusters of gates, registers and
clock gates spread over the core and weighted to the control logic (section
Spare cells and metal-only changes of the specification). Every spare and its
tie cells are named ``spare_*``. They are in the views' netlist, with every
input tied low and every output open, and they add no arc, pin or obstruction
to the Liberty models or the LEF abstract. The spare registers are on no scan
chain and no clock tree, so the chains are those of the scan section, and the
spare clock pins, tied low, are the only unclocked register pins of the
netlist.

A metal-only change is made with ``make metal-eco`` on the released layout of
a revision and a change script that names the spares and the connections to
break. The stage rewires and reroutes only the nets that the change touches,
and refuses any change that adds, moves, resizes or removes a cell, so that
the base layers of the released layout stay as they are. Its result is judged
by the equivalence checker against the changed RTL and by the sign-off with a
``[frozen]`` table that keeps the base layers, pins, pin order and outline of
the released layout.

The compact derivative
----------------------

The compact layout is the production revision's netlist, synthesized for
1 GHz, in a smaller outline for an eight-core derivative: the same function,
the same ports on the same edges in the same order, and the same two grades
from one layout (signoff/wulfenite_l1d_compact_1ghz.toml at 1 GHz and
signoff/wulfenite_l1d_compact.toml at 900 MHz, both in run S20). It is built
with ``make eco REVISION=compact`` in build/compact/, and its views with
``make views REVISION=compact`` in build/views/compact/, written with the
1 GHz constraints as the production layout's are. Its pin positions are in
the section Pins of the compact layout above.

============================ ================================================== ==========
quantity                     value                                              from
============================ ================================================== ==========
die                          336.258 x 170.100 um (1.977:1), 57,197.5 um2,      S20
                             8,677 um2 (13.2%) less than the base outline
core                         inset 2.160 um on each side, 331.938 x 165.780 um, S20
                             55,029 um2
standard-cell rows           614 rows of 0.270 um                               layout
data row                     the 16 data macros along the north core edge, from layout
                             y 83.70 um, channels of 8.046 um
tag and reverse-index        8 macros from x 116.317 um, y 14.04 to 56.04 um    layout
macros
utilization                  60.22% (cells and taps 7,668 um2, macros 25,472    S20, own
                             um2)                                               script
instances                    52,504, of which 1,733 spare and tie cells         S20, own
                                                                                script
signal and power layers      signals on M2 to M7, power on M8 and M9            S20
============================ ================================================== ==========

The bump array follows the same rule as the full outline (a 16 um pad of
each rail every 50 um, the rails 25 um apart, centred on the die), which
gives 13 columns and 4 rows here:

====== ====== =================================== =================== =====
rail   pad    x of the pad centres (um)           y (um)              count
====== ====== =================================== =================== =====
VDD    16 um  18.129 + 50 *i*, *i* = 0 to 6       10.05 + 50 *j*,     28
                                                  *j* = 0 to 3
VSS    16 um  43.129 + 50 *i*, *i* = 0 to 5       10.05 + 50 *j*,     24
                                                  *j* = 0 to 3
====== ====== =================================== =================== =====

Sign-off feeds each rail at six points centred on each of its pads, three
5 um apart along each of the two M9 straps under it
(signoff/wulfenite_l1d_compact.power.toml). The array is centred on the
die, so each instance's origin must lie on the chip's 50 um bump grid in x
and in y: instances of the compact layout stand at a pitch of 350 um in x
and 200 um in y, or on any other multiple of 50 um that clears the outline.
A mirrored instance keeps the array, since it is symmetric about the die's
centre lines.

The drop at 1 GHz on the workload is 1.84% on VDD and 2.36% on VSS (S20),
against 1.74% and 1.88% in the full outline: about the same power, 178.2 mW,
comes through 24 VSS pads in place of 28. That leaves 0.64 points of the 3%
to the chip above the pads at 1 GHz, and 0.87 points at 900 MHz (2.13% on
VSS).

Known limits
------------

* A stream of stores to clean lines runs at 50% throughput, because each
  such store rewrites its tag with the dirty bit and holds
  ``lsu_req_ready`` low for that cycle. Stores to dirty lines and loads run at
  one a cycle without bank conflict. The workload run measured 50% for clean
  stores and 100% for hits in both revisions (S20).
* A request to the data bank that the store one ahead is merging into waits
  one cycle, and its response is one cycle late.
* A miss that cannot start now is answered RETRY and is not held in the
  pipeline. This covers a request whose ``tlb_hit`` is low, a miss with no
  free fill buffer (there are four), a hazard with a miss in progress, and a
  miss refused by the one-cycle alias loop. The LSU chooses when to issue it
  again, and the cache sends no wake-up for it.
* A flush and a way-disable walk hold ``lsu_req_ready`` low until they end.
  A flush takes at least four cycles a set, about 1,030 cycles on an empty
  cache.
* The SRAM macros have a typical-only model. Power, IR drop, the paths
  through macro pins and the Liberty arcs through them are estimates.
