Wulfenite-L1D specification
===========================

Wulfenite-L1D is the 64 KB level-one data cache of one application core. It is
four-way set associative with 64-byte lines and 256 sets, indexed by virtual
address bits 13:6 and tagged by physical address bits 43:12. Index bits 13:12
lie above the 4 KB page offset, so one physical line can be reached through
four page colors. A reverse index, kept by physical address, finds such a line
on every miss and moves it into the requesting set, so that a physical line is
never held twice. The block takes loads and committed stores from the core's
load-store unit (LSU), the physical page from the data TLB one cycle later,
and fetches and writes back lines over three valid/ready channels to the
private L2. An AXI4-Lite slave holds the way-disable mask, the flush command
and the event counters.

The ports, the register map and the outcome of every request are specified in
the document *Wulfenite-L1D interface*, which this specification does not
repeat. The block is implemented flat in ASAP7 as the level
``wulfenite_l1d`` and is taped out in two revisions that share one outline
and one pin placement, and a derivative of the second in a smaller outline.

========= =============================== ================= ================= ==================================
revision  contents                        planned instances utilization       sign-off configuration
========= =============================== ================= ================= ==================================
base      first stepping                  48,000            51%, fixes the    signoff/wulfenite_l1d.toml
                                                            outline
restart   base with early restart         52,000            about 52%         signoff/wulfenite_l1d_restart.toml
compact   the restart revision's 1 GHz    52,000            60%, in a smaller signoff/wulfenite_l1d_compact.toml
          netlist in a smaller outline                      outline
========= =============================== ================= ================= ==================================

The restart revision is the same RTL with the parameter ``EARLY_RESTART`` set
to 1. It is synthesized and laid out again, and its sign-off configuration
holds its outline, pins and pin order equal to the base layout. Instances are
counted after routing as placed standard cells and macros, without tap, fill
and decap cells.

Units
-----

======================= ============================================================================
module                  function
======================= ============================================================================
``wulfenite_l1d``       top level, port registers, internal reset register, clock gate of ``clk_axi``
``l1d_arbiter``         grants of each tag macro, data bank and reverse-index macro to the pipeline,
                        store merges, line writes, eviction and move reads, flush and sweep
``l1d_pipeline``        request stages, bank-conflict delay stage, hit and miss, response registers
``l1d_tag_array``       tag macros and tag compare
``l1d_data_array``      data macros in four bank groups, way selection, store merge
``l1d_reverse_index``   reverse-index macros and alias compare
``l1d_miss_unit``       fill and victim buffers, holds, way choice, paired eviction, alias moves,
                        L2 channels, wake-ups
``l1d_plru``            three pseudo-LRU bits for each set, in flops
``l1d_load_align``      byte alignment and sign extension into the load-data flops
``l1d_flush``           initialization sweep, flush walk, way-disable walk
``l1d_regs``            AXI4-Lite slave and registers
``l1d_event_counters``  alias-move, paired-eviction and same-set counters on ``clk``
``l1d_pending_loads``   restart revision only, four loads waiting for a fill beat
``l1d_clock_gate``,     wrappers of the kit's clock gate and of the two SRAM macros
``l1d_sram_256x34``,
``l1d_sram_256x128``
======================= ============================================================================

``LINE_BUFFERS`` sets the number of fill buffers and, equally, of victim
buffers. The requirements accept 2 to 6 and the plan named 4. It is 4, the
value that brings the routed instance count nearest the planned 48,000. A first
setting of 3 rested on the growth of the first placement, about 9,800 hold
buffers on the SRAM inputs. Clocking the data macros early removed nearly all
of them, and the routed base then had 41,568 instances at 3 buffers against
46,762 at 4.

Clocks and resets
-----------------

=========== =============== ========== ================================================ ======================================
clock       kind            period     source                                           clocks
=========== =============== ========== ================================================ ======================================
``clk``     port clock      1.111 ns   core clock, 900 MHz (1.000 ns, 1 GHz, in the     every register and macro outside the
                                       production revision's faster grade)              AXI4-Lite slave
``clk_axi`` generated       2.222 ns   clock gate on ``clk`` enabled by ``clk_axi_en``  AXI4-Lite slave and its registers
                            (2.000 ns)
=========== =============== ========== ================================================ ======================================

The SoC drives ``clk_axi_en`` high in each core cycle that ends on a rising
edge of the divided AXI4-Lite clock, and the block gates ``clk`` with it in
``l1d_clock_gate``. The generated clock is declared on the gate's output with
edges 1, 2 and 5 of ``clk``, so every ``clk_axi`` edge is a ``clk`` edge and
the two clocks are synchronous. Every path between them is timed and no
synchronizer is used. Because the rates differ, three rules hold for the
signals that cross. Event counters and flush status are kept on ``clk`` and
read by the slave. A ``clk`` signal read by ``clk_axi`` logic is held until a
cycle in which ``clk_axi_en`` is high. A command from ``clk_axi`` is a level
that the ``clk`` logic detects once and that the slave lowers when the
``clk`` side shows it busy. Toggles are not used: a toggle is decoded by
comparing a register in each domain, and a reset of one domain alone would
make the two differ and issue a command that was never written.

Each clock domain has its own synchronous, active-low reset: ``rst_n`` for
``clk`` and ``axi_aresetn`` for ``clk_axi``. ASAP7 scan flops have no
asynchronous reset, so no register uses one. The internal reset register
samples ``rst_n`` and resets the ``clk`` logic one cycle late, which keeps the
pin's load small on its 555 ps budget. The port registers and ``init_busy``
take both the pin and that register, so every ready and valid of the ``clk``
ports is low from the first edge that samples ``rst_n`` low up to the edge
after the last such edge, and loads again only from logic that has been reset.
A reset of one edge *r* is therefore complete. The port registers are cleared
at *r* and *r* + 1, the rest of the logic at *r* + 1, and the port registers
load from reset state from *r* + 2 on. After ``rst_n`` rises, the
initialization sweep clears the valid bits of all 256 tag and reverse-index
sets, one set a cycle, and ``lsu_req_ready`` rises about 257 cycles after the
first edge that samples ``rst_n`` high. What each port and register shows
while one domain alone is in reset is given in *Wulfenite-L1D interface*,
section Resets.

Modes and corners
-----------------

========= =============================== =================== ==========================================
mode      clocks                          case analysis       purpose
========= =============================== =================== ==========================================
``func``  ``clk`` 1.111 ns,               ``scan_en`` = 0     functional timing and sign-off
          ``clk_axi`` 2.222 ns (1.000
          and 2.000 ns at 1 GHz)
``shift`` ``clk`` 10 ns                   ``scan_en`` = 1     scan shift, every clock gate open through
                                                              its test enable
========= =============================== =================== ==========================================

Setup is checked at SS (0.63 V, 100 C) and hold at FF and SS, with 5% OCV on
cells, nets and clock paths. Clock uncertainty is 33 ps for setup and 8 ps for
hold in both modes. The SRAM macros have only a typical timing view, so every
figure that involves a macro pin is an estimate, and the macros carry 10% of
derate in the budgets below.

Memories
--------

================= ===== ===================== ===================== ================================================
role              count macro                 wrapper               word
================= ===== ===================== ===================== ================================================
tag, one per way  4     fakeram7_256x34       ``l1d_sram_256x34``   valid, dirty, physical address bits 43:12
data              16    fakeram_256x128       ``l1d_sram_256x128``  16 bytes of a line: four ways by four banks
reverse index,    4     fakeram7_256x34       ``l1d_sram_256x34``   valid, physical address bits 43:14, color, spare
one per way
================= ===== ===================== ===================== ================================================

============== ======= =============================================================
word           bits    field
============== ======= =============================================================
tag            33      valid
tag            32      dirty
tag            31:0    physical address bits 43:12
reverse index  33      valid
reverse index  32:3    physical address bits 43:14
reverse index  2:1     color, virtual address bits 13:12 of the cached line
reverse index  0       spare, written 0
data           127:0   bytes 16 *b* to 16 *b* + 15 of the line for bank *b* (address
                       bits 5:4), byte 16 *b* in bits 7:0
============== ======= =============================================================

The tag and data macros are addressed by virtual address bits 13:6. The
reverse index is addressed by physical address bits 13:6, its *physical set*.
The macros are single-ported, have no write mask and return read data only in
the cycle after a read with ``ce_in`` high. No logic uses a macro's output in
any other cycle, and every store is a read-modify-write of one 128-bit word.

Pipeline
--------

A request accepted at edge *t* goes through four stages. The pseudo-LRU bits
and the line buffers are in flops and are read in the stage that needs them.

===== ======= =================================================================== ==========================================
cycle stage   load                                                                store
===== ======= =================================================================== ==========================================
1     R       request arrives at 722 ps; arbiter grants the tag macros; all four  same
              tag macros read; request registered at edge *t*
2     A       page arrives at 555 ps; tags compared; hit and way registered; the  same
              four data macros of the request's bank read from registered
              address and enable
3     B       hit way's word selected; a miss looks up the line buffers and       old word merged with the store's bytes
              reads the reverse index at its physical set                         and written back; a clean line's tag
                                                                                  rewritten dirty
4     F       word aligned and extended into the load-data flops; a miss's        miss decided
              reverse-index data compared and the miss decided; response
              registered at edge *t* + 3
5             load data used by the LSU
===== ======= =================================================================== ==========================================

One request is accepted every cycle, and a load hit is used in the fifth
cycle counting the request cycle. ``lsu_req_ready`` is a register, so a stall
is seen by the LSU one cycle late and the request accepted meanwhile waits
inside. The pipeline stalls in these cases only.

* A request whose data bank is written in its A cycle by the merge of the
  store one ahead waits one cycle in a one-entry delay stage, and
  ``lsu_req_ready`` is low in the next cycle if it was high in the A cycle.
  Its response is one cycle late.
* A store to a clean line writes its tag in the cycle after its compare (B,
  or its cycle in the delay stage), and ``lsu_req_ready`` is low in that
  cycle. A stream of stores to clean lines runs at 50%, and the workload
  reports it beside the hit throughput.
* Line writes, eviction reads with invalidation, victim and alias tag reads,
  move reads, flush reads and sweep writes use the tag macros for one cycle, and
  ``lsu_req_ready`` is low in that cycle and the one before. They occur only
  while misses, evictions or a flush are in progress.

Responses leave in order. A miss is never held in the pipeline: every miss
that cannot start is answered RETRY (case 5 of the outcomes in
*Wulfenite-L1D interface*).

Reverse index and aliases
-------------------------

The reverse index follows the physically indexed "R-tag cache" described in
*U-cache: A Cost-effective Solution to the Synonym Problem* (Kim et al., HPCA
1995), section 2: it is indexed by physical address and holds an entry for
every valid line of the virtually indexed cache, so a miss that finds its line
there has found an alias, and a miss that finds nothing knows the line is
absent. Its way *k* describes the line in way *k* of the main cache, so a
matching entry locates the alias completely: set {color, physical address
bits 11:6}, way *k*. In each way, the lines of the four main sets that share
physical address bits 11:6 map one to one onto the four physical sets. A new
line whose entry would overwrite the entry of another line forces that line
out too, the paired eviction of the same section. The U-cache of that paper's
section 3, which records only lines whose virtual and physical colors differ,
is not used, because it needs a second tag lookup on every miss to find an
aligned alias. Moving an alias on demand rather than keeping synonyms in place
is justified by the observation of *Revisiting Virtual L1 Caches: A Practical
Design Using Dynamic Synonym Remapping* (Yoon and Sohi, HPCA 2016), section 2,
that at L1 sizes few pages have active synonyms at any time and few accesses
reach them, so moves are rare.

A miss reads the reverse index in B. In F the data is compared and the miss is
decided, and in the same cycle the decision may refuse a following miss. This
path, from the reverse-index macros through the compare to the arbiter and the
macro enables, is the one-cycle alias loop. It is not pipelined. To keep it
short, everything that does not depend on the reverse-index data (the holds on
the request's set and on each color of its line index, and the free buffers)
is computed from registers in B and completed in F by the allocation of the
previous cycle, so the reverse-index data only selects among prepared results.

The decision takes the first of these outcomes that applies.

===================================================== =======================================================
condition                                             outcome
===================================================== =======================================================
the line is held by a fill or victim buffer (looked   WAIT on that buffer
up in B)
the buffer it matched in B was freed before F         RETRY
the miss one cycle ahead was allocated, and this      RETRY, counted in ``SAME_SET_STALLS``
miss's physical set equals that miss's physical set
or the physical set of any line of that miss's main
set
the reverse index is being written by an earlier      RETRY
decision
no fill buffer free, or fewer victim buffers free     RETRY
than the lines to evict
an alias in way *k* whose location, or way *k* of     RETRY
the request's set, is held
an alias in way *k*                                   move into way *k*; the line there is evicted; WAIT on
                                                      the fill buffer
no enabled way whose location and reverse-index       RETRY
entry are free of holds
otherwise                                             fetch from L2 into the chosen way; WAIT on the fill
                                                      buffer
===================================================== =======================================================

Without an alias the way is chosen among enabled ways whose location and
reverse-index entry are not held: fewest evictions first (the line in the set
and, if different, the line whose reverse-index entry the new line takes),
then the pseudo-LRU way if it is among them, else the lowest way. The three
pseudo-LRU bits of a set form a tree: one bit names the pair of ways used
last, and one bit in each pair the way used last in it. Every hit (in B) and
every line write points the tree at its way, and the sweep clears it, so
that ways 2 and 3 count as the pair used last and ways 1 and 3 as the ways
used last in their pairs. The pseudo-LRU way is the way not used last in the
pair not used last, so it is way 0 in a cleared set.

A location (set and way) and a reverse-index entry (physical set and way) are
*held* from the decision that takes them until three cycles after the last
line-buffer operation on them. The holds cover the target of every pending
fill and move, the source of every pending move, and the location and entry of
every victim. The three cycles cover every request that read the tags before
that operation and is still in the pipeline, so a miss decided on an older tag
read always finds the location held and is answered RETRY.

Every victim gets a victim buffer when it is chosen. Each decision queues two
reverse-index writes for the next two cycles: the new line's entry, which
replaces the entry of a paired victim, and the clear of the main victim's
entry (where there is none to clear, the new entry is written twice). For a
move, the new entry is the alias's entry with its color changed. A victim's
tag is read for the dirty bit and invalidated in the cycle of its data read. The
eviction read and the move read wait while a store to that set and way is in
A or B, and a line write waits while a load that hit that set and way is in A
or B. Dirty victims are written back, clean victims are only invalidated. A
moved line keeps its dirty bit, read from its old tag, and a line filled for a
store is written dirty. The last eviction beat of a dirty line is accepted
before a miss request for that line is made valid.

Line buffers
------------

Fill buffers are numbered 0 to ``LINE_BUFFERS`` - 1 and victim buffers 8 to
8 + ``LINE_BUFFERS`` - 1. A fill buffer is one outstanding miss or move, and a
victim buffer one line being invalidated and, if dirty, written back.

========== =======================================================================================
sequence   steps
========== =======================================================================================
miss       decision in F; two reverse-index writes; for each victim a tag read, then data read
           with invalidation, and for a dirty victim two eviction beats; miss request with the
           critical half; two fill beats, critical half first; line write of tag and four data
           banks in one cycle; wake-up
move       decision in F; two reverse-index writes; the victim in way *k* of the request's set as
           above; a tag read of the alias, then move read of all four banks of the alias with its
           tag invalidated; line write into way *k* of the request's set; wake-up
eviction   two beats of 32 bytes, half 0 then half 1, with the line address; the buffer's wake-up
           follows the acceptance of the last beat
========== =======================================================================================

Line-buffer operations are granted one at a time, victims first, then fills,
lowest buffer first. An operation is granted in a cycle in which
``lsu_req_ready`` is low, and the macros take it at the next edge, called *w*
below. ``lsu_req_ready`` is low in the cycle that ends at *w* and in the one
before, so the first request after the operation is accepted at *w* + 1 or
later and reads the macros as the operation left them. The wake-up of a fill
buffer is registered at edge *w* + 3 of its line write, and the buffer is
freed at that edge. The wake-up of a victim buffer is registered no earlier
than edge *w* + 3 of its invalidation and, for a dirty line, no earlier than
the edge after the acceptance of its last beat. The delay
lets every request that read the tags before the operation still find the
buffer, and a wake-up never precedes the WAIT response it serves. A buffer on which no WAIT
was answered is freed without a wake-up, and one wake-up is sent a cycle at
most, fill buffers before victim buffers.

Flush, way disable and sweep
----------------------------

A flush holds ``lsu_req_ready`` low, waits until the pipeline and every buffer
are empty, then reads the tags of each of the 256 sets, hands every valid line
to a victim buffer (dirty lines are written back, every line is invalidated),
clears the reverse-index set and ends when the last victim buffer is empty,
after the last eviction beat is accepted. It takes at least four cycles a set,
about 1,030 cycles on an empty cache. A way-disable walks only the ways
being disabled, and enabling applies at once. If an AXI reset withdraws the
disable during its walk, or while the walk waits for the buffers to empty,
the mask 0000 applies at once and the walk still runs to its last set over the
ways that the write disabled. It cannot stop earlier, because the reverse-index set
cleared at the end of each walked set also describes lines of the walked ways
in the three other main sets of the same physical set, which the walk reaches
only later, and without their entries a miss through another color would fetch
a second copy of such a line. A flush
command seen during a way-disable walk is kept on the ``clk`` side and runs
after it. Between the walk and that flush ``lsu_req_ready`` is high for one
cycle, and a request accepted then is served before the flush starts.

Register block
--------------

``l1d_regs`` runs on ``clk_axi`` and sees the ``clk`` logic through the
signals of the table. Every ``clk`` signal is a register, and the three rules
of the clocks section apply.

======================== ========= ========================================================================
signal                   clock     function
======================== ========= ========================================================================
``way_disable_request``  clk_axi   the mask written, reset 0000
``flush_request``        clk_axi   a level set by a flush write, cleared once ``flush_busy`` or
                                   ``init_busy`` is seen high
``way_disable_applied``  clk       the mask in force; the write response waits until it equals the request
``flush_busy``           clk       high from the cycle after a flush starts until its last eviction
``flush_queued``         clk       a flush command kept during a way-disable walk, until the flush
                                   starts
``init_busy``            clk       high during ``rst_n`` and the sweep
``alias_moves``,         clk       32-bit event counters, one event a cycle at most
``paired_evicts``,
``same_set_stalls``
======================== ========= ========================================================================

``FLUSH`` bit 0 reads ``flush_busy`` or ``flush_queued``, or ``flush_request``
outside the sweep, so it is 1 from the accepted write until the flush ends.

Early restart
-------------

In the restart revision a load miss can be answered from the fill beat that
holds its word, before the line write and the wake-up. What the LSU sees,
which loads are forwarded and the outcome wherever a waiting load meets
another request are given in *Wulfenite-L1D interface*, section Early
restart. This section gives the logic behind it.

``l1d_pending_loads`` is instantiated only when ``EARLY_RESTART`` is 1. The
other restart logic, ``decide_restart`` in ``l1d_miss_unit`` and the
``restart_`` signals of ``l1d_pipeline``, drives only that module in the base
revision and is removed by synthesis there, so the base netlist does not
depend on it. The module holds four entries.

=========== ==== ===============================================================
field       bits content
=========== ==== ===============================================================
``waiting`` 1    the load waits for the beat of its half (reset)
``ready``   1    the word is held for a free response cycle (reset)
``id``      4    ``lsu_req_id`` of the load
``buffer``  3    its fill buffer
``offset``  6    address bits 5:0
``size``    2    access size
``sign``    1    sign extension
``data``    64   the word, aligned and extended
=========== ==== ===============================================================

The fields other than ``waiting`` and ``ready`` are read only while one of
the two is set and are not reset. Both are cleared by the internal reset,
one edge after the first edge that samples ``rst_n`` low. The response and
load-data registers take both the reset pin and the internal reset register,
so no forwarded response is registered from that first edge on, nor at the
edge after a reset of one edge, when the entries are cleared.

An entry moves through these steps.

* Enter. In F the miss unit raises ``decide_restart`` for a decision that
  allocates a fill buffer without an alias move, or for a miss that matched
  a valid fill buffer that is not a move and has received no beat
  (``fill_first_beat``). That bit is set at the edge after a beat is
  accepted, from the beat register, so a load answered WAIT at *w* still
  enters after a beat accepted at *w* - 1, unless that beat holds its own
  half (below). The pipeline raises ``restart_enter`` for such a
  load answered WAIT, and the lowest free entry takes it at the edge that
  registers the WAIT response. A load is not taken while the beat register
  holds a beat of its buffer and half, because that beat would pass before
  the entry waits.
* Beat. The fill channel is registered at the north edge (``fill_in_``
  registers, the beat register). In the cycle after a beat is accepted every
  waiting entry of that buffer and half aligns its word from the beat
  register, and the word and the ``ready`` bit are written at the next
  edge. One beat can make several entries ready.
* Send. In a cycle in which no request is in F (``response_free``), the
  lowest-numbered ready entry whose buffer is not woken in that cycle is
  sent. The load-data registers take its word through their third
  multiplexer input, the response registers take its id, status DONE and
  ``lsu_resp_forward``, and the entry is freed at that edge.
* Drop. The wake-up chosen in a cycle (``wake_next``) clears every entry of
  its buffer, waiting or ready, at the edge that registers the wake-up, and
  such an entry is not sent in that cycle. The entry's fill buffer number is
  compared with all four bits of the wake-up's buffer number, so the wake-up
  of victim buffer 8 + *n* neither drops nor holds back an entry of fill
  buffer *n*.

Enter uses only a free entry, and a free entry is neither sent nor hit, so
enter never meets the other steps on one entry. Send and drop take
precedence over a beat, but a beat never reaches an entry that is ready or
whose buffer is being woken, because a buffer is woken only after both of
its beats and its line write.

No store changes a line between the beat and the forwarded response. While
the line is in a fill buffer a store to it misses and is answered WAIT or
RETRY. With the edges of section Line buffers, the first request that reads
the new tag is accepted one edge after the line write, so a store to the line
is answered DONE four edges after the line write at the earliest. That is one
edge after the wake-up, which has cleared every entry of the buffer.

Plan of the restart
~~~~~~~~~~~~~~~~~~~

The restart adds one leg to the load-data path, made of these flops and
multiplexers in order:

1. the beat register of the miss unit (256 data bits, buffer and half),
   loaded from the ``l2_fill_`` pins as in the base revision,
2. four aligners, one for each entry, each selecting a doubleword of the
   beat by address bits 4:3, shifting it by bits 2:0 and extending it by
   size and sign, as ``l1d_load_align`` does for a hit,
3. the 64 data flops of each of the four entries,
4. a four-way selection of the lowest ready entry,
5. the third input of the multiplexer ahead of the load-data registers,
   after the hit word and before zero,
6. the load-data registers beside the ``lsu_resp_data`` pins, which drive
   the port as in the base revision.

The port budgets do not change (the 1 GHz grade scales all of them with the
period, section The 1 GHz grade). The LSU output budget is 722 ps outside the
block, 65% of the 1,111 ps period, which leaves 356 ps from the load-data
registers to the pins, and load data still leaves straight from those
registers. The L2 fill input budget is 445 ps outside the block, which leaves
633 ps to the beat register, and the entries read the beat only after it.
The new logic lies on register-to-register paths of one cycle, 1,078 ps
after the setup uncertainty and before derate and clock terms. The delays
below come from the synthesized restart netlist at SS with every wire taken
as zero, so they are estimates and the wire comes on top.

======================================================= ========== =============================================
path                                                    delay      wire on top of it
======================================================= ========== =============================================
beat register to the entry data flops                   646 ps     to the entries at the south edge, up to
                                                                   about 310 um
wake-up choice in the line-buffer control to the        796 ps     from the centre to the south edge, about
load-data and response registers                                   90 um
miss decision in F to the entries' ``waiting`` bits     804 ps     from beside the tag cluster to the south
                                                                   edge
entry data flops to the load-data registers             212 ps     short, both at the south edge
======================================================= ========== =============================================

In the routed base the beat registers lie 77 to 177 um up and 55 to 289 um
across, the line-buffer control near (165, 68) um and the load-data
registers near 200 um across and 12 to 23 um up, which gives the wire
lengths of the table. The second path is the one to watch, because the
entry choice must know in the same cycle whether the wake-up drops the
entry. The entries and their selection belong beside the load-data
registers at the south edge, with the aligners between them and the beat
register. The only reset flops added are the eight ``waiting`` and
``ready`` bits, on the internal reset, so the reset pin keeps its load.
Synthesis gives 41,698 cells for the restart revision against 39,544 for the
base, 5.4% more. Without spare cells the routed restart had 49,740 instances
against the base's 47,038 (runs S7 and S8), and with them its production
layout has 53,109 against the base's 49,171 (run S20), of which 1,806 and
2,008 are spare and tie cells.

No port is added. ``lsu_resp_forward`` is a port of both revisions, tied to
0 in the base, because the pin placement of the first stepping is kept for
the second and no port can be added then. Both revisions take their pin
positions from the one pin table, and the restart's sign-off configuration
holds its pins, pin order and outline equal to the routed base.

Timing budgets
--------------

Each path below also carries the 5% derate on cells, nets and clock paths,
30 ps for the port's BUFx4 driver on inputs, and up to 30 ps between a
register's clock and the mean arrival, against which port delays are counted.
The fourth column subtracts the last two terms where they apply.
The SRAM figures are the macros' typical 218 ps clock to output and 50 ps
setup with 10% derate, 240 ps and 55 ps.

============================================ ======================================== ========== ==================================
path                                         time before the terms above              after      consumed by
                                                                                      driver and
                                                                                      clock
============================================ ======================================== ========== ==================================
LSU request to the 4 tag macros              1,111 - 722 - 33 - 55 = 301 ps           241 ps     input buffer, grant, address tree
                                                                                                 over the tag pairs
reverse-index macro to macro enables and     1,111 - 240 - 33 - 55 = 783 ps           753 ps     30-bit compares, selection among
registers (alias loop)                                                                           prepared holds, grant, enables
TLB page to the registered hit               1,111 - 555 - 33 = 523 ps                463 ps     input buffer, 32-bit compares
data macro to the word register (B)          1,111 - 240 - 33 = 838 ps                808 ps     way select, up to 250 um of wire
                                                                                                 to the south centre, bank select
load-data register to port                   1,111 - 722 - 33 = 356 ps                326 ps     clock to output, output buffer
L2 fill in                                   1,111 - 445 - 33 = 633 ps                573 ps     registered at the north edge
L2 miss and eviction out                     1,111 - 445 - 33 = 633 ps                603 ps     from registers at the north edge
AXI4-Lite in                                 2,222 - 1,110 - 33 = 1,079 ps            1,019 ps   registered at the west edge
AXI4-Lite out                                2,222 - 1,110 - 33 = 1,079 ps            1,049 ps   from registers at the west edge
``rst_n``, ``clk_axi_en``, scan ports        1,111 - 555 - 33 = 523 ps                463 ps     registers beside the pins
in ``func``
============================================ ======================================== ========== ==================================

At 1 GHz the same paths have, before and after the driver and clock terms:
LSU request 262 and 202 ps, alias loop 672 and 642 ps, TLB page 467 and 407
ps, data macro to word register 727 and 697 ps, load data out 317 and 287
ps, L2 in 566 and 506 ps, L2 out 566 and 536 ps, AXI4-Lite in 967 and 907
ps, AXI4-Lite out 967 and 937 ps, and the other ports 467 and 407 ps.

The first three paths set the placement of the tag and reverse-index cluster.
Every macro input needs 50 ps of hold at FF while every input port is held
only 0 ps after the clock, so hold buffers are expected on the request path
and on macro write data and addresses. The data macros are clocked on a branch
of their own up to 30 ps before their channel registers to cut that padding.

The 1 GHz grade
---------------

The production revision is also sold at a 1 GHz core clock. The grade is the
same block, outline, pins and function: one layout of the restart revision,
synthesized and laid out for 1 GHz, is signed off at 1 GHz by
signoff/wulfenite_l1d_1ghz.toml and at 900 MHz by
signoff/wulfenite_l1d_restart.toml. The grade's limits are the specification's
(core clock 1.000 ns, ``clk_axi`` 2.000 ns, scan shift 10 ns, the same
uncertainty, corners and derates, the macros' powers scaled to 1 GHz for the
drop), and every port budget keeps the 900 MHz grade's share of the cycle,
rounded up to the picosecond. The functional constraints hold the period and
every budget of both grades in one table, chosen by the variable
``L1D_GRADE``. The base revision keeps its 900 MHz grade.

=========================== ============= ============= =====================================
port group                  900 MHz       1 GHz         share of the cycle at 900 MHz
=========================== ============= ============= =====================================
LSU request in, load data   722 ps        650 ps        65.0%
out
data TLB page in            555 ps        500 ps        50.0%
L2 in and out               445 ps        401 ps        40.1%
AXI4-Lite in and out        1,110 ps      1,000 ps      50.0% of ``clk_axi``
(``clk_axi``)
other ports                 555 ps        500 ps        50.0%
=========================== ============= ============= =====================================

Load-to-use stays five cycles and the alias check one cycle; no RTL changes
for the grade, so the base revision's function and netlist are untouched.

Starting point
~~~~~~~~~~~~~~

Release 1.1's restart layout (run S12), unchanged and timed at 1 GHz on
sign-off's extraction (run G1), misses setup in three path classes and meets
hold in all:

======================================= ============ ============ ============
class (``make worst-paths``)            900 MHz, S12 1 GHz, G1    hold at FF
======================================= ============ ============ ============
LSU request to macro pins               +30.6 ps     -8.4 ps      +17.8 ps
alias loop from reverse-index macros    +55.9 ps     -55.1 ps     +196.2 ps
TLB in                                  +35.2 ps     -20.8 ps     +20.7 ps
data macros to read-data flops          +226.7 ps    +115.7 ps    +209.7 ps
load-data out                           +125.6 ps    +86.6 ps     +56.7 ps
L2 in                                   +117.0 ps    +50.0 ps     +16.4 ps
L2 out                                  +188.1 ps    +121.1 ps    +66.7 ps
======================================= ============ ============ ============

Causes, read from the paths (runs/figures/g1/):

- LSU request to the tag macros' address: the request bit passes three hold
  buffers (113 ps at SS) and the address multiplexer (79 ps) to the four tag
  banks. The buffers pad the macros' 50 ps address hold at FF against the
  port's 0 ps hold budget, in steps of 11 to 23 ps at FF, and were placed by
  a repair that saw 900 MHz slack on the path.
- TLB page to the registered hit: two hold buffers (68 ps at SS) stand between
  the port and its input buffer, which fans out to eight loads. The short
  branch into the page register needs the padding, but a repair that saw
  900 MHz slack on the compare branch put it ahead of the fork, where the
  32-bit compare carries it too.
- Alias loop: the reverse-index macro's read (240 ps) and twenty stages of
  compare, selection and enable logic to a victim-line register, mapped and
  sized for 1.111 ns with few SLVT cells; nothing in the path is padding.

Fixes, each where it is cheapest
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Synthesis and every repair at the grade's clock. All three causes are
   settings of a flow that targeted 1.111 ns: the mapping and sizing of the
   alias loop, and hold padding that a setup-aware repair would not have put
   on a path without slack. Synthesizing the restart RTL and laying it out
   with the 1 GHz constraints, with no script changed, is the cheapest fix
   and comes first (run G2). G2 decides whether RTL is needed; the production
   layout, which differs from it by the spares, is judged again class by
   class (run S14).
2. RTL. Not needed if 1 closes the classes: the alias check stays in one
   cycle and load-to-use at five, and the base's function does not change.
3. Floorplan and placement. The macro placement, pins and outline are frozen
   by the base. The spares are placed anew (below), which gives the critical
   logic back the room that the 12 um control grid took in the core's middle.
4. Clock arrival at the macros. Unchanged: the tag and reverse-index macros
   keep their own buffers on the register tree, and the data macros their
   branch 20 ps ahead of the registers' mean. Every path into a macro pin
   keeps its hold at FF, shown for each class by ``make worst-paths``.
5. Hold padding. The kit's delay cells (HB1xp67 to HB4xp67) are barred by the
   platform's don't-use patterns. Whether hold repair may take them is decided
   by run G3, which frees them for hold repair alone.
6. Threshold and sizing. Repair swaps thresholds and sizes; SLVT may reach
   35% of the cells, and the restart used 3.4% at 900 MHz.

Results
~~~~~~~

Every class closed at the first fix. The runs (records in runs/):

====== ============================================ ========== ========== =================================
run    change                                       setup at   hold at    binding path
                                                    SS, 1 GHz  FF
====== ============================================ ========== ========== =================================
G1     release 1.1's restart layout, unchanged      -55.1 ps   +9.3 ps    alias loop; LSU request -8.4,
                                                                          TLB page -20.8, reset -5.4 ps
G2     synthesis and layout at 1 GHz, release       +27.6 ps   +2.5 ps    LSU request into the tag macros
       1.1's scripts
G3     G2 with delay cells for hold repair          +10.9 ps   +3.1 ps    LSU request, through a delay cell
G4     G3 with the new spare placement              +10.2 ps   +1.2 ps    LSU request
G5     the new spare placement, no delay cells      +1.4 ps    +10.1 ps   LSU request
G6     G5 with a 25 ps setup margin in the ECO      flow only  flow only  LSU request; the hold repair
       stage                                                              took the gain back
S14    production layout: new spares (20 um test),  +4.4 ps    +4.8 ps    LSU request into the tag macros
       no delay cells, eight threads
S20    the production layout of the RTL that mends  +20.5 ps   +6.5 ps    ``SAME_SET_STALLS`` carry; LSU
       three defects, same scripts                                        request +25.3 ps, hold +6.5 ps
====== ============================================ ========== ========== =================================

Hold repair does not take the delay cells (run G3): on the LSU request path,
where hold at FF and setup at SS meet on the same wires, an HB1xp67 gave
about 12 ps at FF for 48 ps at SS, four to one, against about 2.3 to one for
the BUFx2 hold buffers, and the block lost 17 ps of setup. The LSU request
into the tag macros binds in every run. The tag macros take their clock about
25 ps after the registers' mean at FF and about 37 ps before it at SS (S14,
the 5% derates included), so a request bit needs about 83 ps at FF and at
most about 230 ps at SS, and its hold padding costs about 2.3 ps at SS for
each picosecond at FF. Between runs the path's slack moves with the padding
that the repair leaves on it after routing (2.5 ps of hold to spare in G2,
14.0 ps in G5), by up to 27 ps, with no change in its cause. In S20 its tag
macros take their clock 34.6 to 36.4 ps before the registers' mean at SS and
11.9 to 14.3 ps after it at FF, and every class keeps at least +20 ps of
setup and +5 ps of hold.

Spare cells of the 1 GHz layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 put a control cluster on every 12 um bin with four control
registers, so the core's middle, where arbitration and the alias path sit,
held 64 to 65 spares in single 10 by 20 um bins, and a logic cluster on every
second bin whatever the first placement put there, so 22 to 28 clusters stood
with fewer than 20 logic cells within 20 um, most in the empty south-east and
south-west corners. The 1 GHz layout keeps the recipes, the reach bounds and
the share, and places:

- control clusters on a 24 um grid, each where its block of two by two bins
  holds at least four control registers;
- logic clusters on every other 12 um bin of a checkerboard outside those
  blocks, twice the density of release 1.1's logic grid, so that the share
  stays above 2%;
- no logic cluster on a bin with fewer than 20 cells of the first placement
  within 20 um of its centre;
- the control patterns take in the register block's 32 read-data registers,
  the 96 event-counter registers and the restart's 72 pending-load registers
  outside the entries' data (design review R15), which the release 1.1
  patterns left out.

The own spare check reads the layout's patterns from the placement script and
reports the most spares in one 10 by 20 um bin and the clusters with fewer
than 20 logic cells within 20 um, which for the 1 GHz layout it bounds at 40
and 5. These rules belong to the layout, not the grade: the placement script
and the check take them for the production and compact layouts
(``L1D_LAYOUT``), and the base layout keeps release 1.1's. Placement and check use the same test, 20 cells within 20 um of the
cluster's middle, the one at the first placement and the other on the routed
layout. Keeping
clusters off the bins of the paths that the first placement times as critical
was tried first and dropped: before any repair, that placement is 2.3 ns short
at 1 GHz on unbuffered fanout, and the worst paths of 10,342 endpoints,
through 24,235 cells or more than half the logic, come out within 100 ps of
failing, so that timing marks no region.

The compact derivative
----------------------

An eight-core derivative takes the production revision's cache in a smaller
outline: the restart RTL and its 1 GHz netlist, the same two speed grades from
one layout, the same pin edges and the same order of the pins along each edge,
in a die of at most 57,200 um2 with an aspect ratio of 1.9 to 2.1. The limits
are the specification's, one file for each grade (signoff/wulfenite_l1d_compact_1ghz.limits.toml
and signoff/wulfenite_l1d_compact.limits.toml); everything but the outline is
as for the production layout. The Makefile builds it as the revision
``compact``, whose layout rules are named ``compact`` (``L1D_LAYOUT``).

Outline
~~~~~~~

============================ ====================================== ========================================
quantity                     derivation                             value
============================ ====================================== ========================================
production netlist           cells, taps and macros of the routed   33,013 um2 (51.95% of 63,548 um2, run
                             production layout                      S14)
core at 60%                  33,013 / 0.60                          55,022 um2 at least
core height                  614 rows of 0.270 um                   165.780 um
core width                   55,022 / 165.780, up to a whole site   331.938 um (6,147 sites of 0.054 um)
                             of 0.054 um
core                                                                331.938 x 165.780 um, 55,029 um2,
                                                                    59.99% for 33,013 um2
die                          core and 2.160 um on each side         336.258 x 170.100 um, 57,198 um2,
                                                                    aspect 1.977
saving                       65,875 - 57,198                        8,677 um2 (13.2%) in each instance
macro area                   as in the production layout            25,472 um2, 46.3% of the core
cells beside the macros      7,541 um2 of the 29,557 um2 left       25.5% of what the macros leave
============================ ====================================== ========================================

The die is at its goal's bound (57,198 against 57,200 um2), so the outline
has no room to grow: utilization moves with the layout's own buffering and
spares, and the own check accepts 59% to 61%.

Macros
~~~~~~

The arrangement is the production layout's, computed by the same floorplan
script from the smaller core: the data row of 16 macros along the north core
edge in four bank groups of two facing pairs, one channel per pair, and the
tag and reverse-index cluster of four facing pairs centred in x. The plan
kept the cluster centred a quarter of the core height above its south edge.
The first layout (run K1) overflowed global routing on five gcell edges, all
horizontal, between the cluster and the data row, where read data, store
data and the line buffers' wires pass the cluster east and west in a band
of 19.3 um; the cluster now stands 12 um above the core's south edge
(``TAG_CLUSTER_GAP``), which widens the band to 27.7 um and left one edge
one track over, at the cluster's north-east corner (run K2).

============================ ====================================== ========================================
quantity                     derivation                             value
============================ ====================================== ========================================
data channel                 (331.938 - 16 x 16.72) / 8, in sites   8.046 um (149 sites), 10.962 um before
data row                     16 x 16.72 + 8 x 8.046                 331.888 um from x 2.185, y 83.70 to
                                                                    167.70 um
logic area below the row     83.70 - 2.16                           81.54 um high, 94.51 um before
tag cluster                  8 x 8.93 + 4 x 8.046                   103.624 um wide from x 116.317, y 14.04
                                                                    to 56.04 um (y 22.41 to 64.41 um in the
                                                                    plan)
space around the cluster     14.04 - 2.16, 83.70 - 56.04            11.88 um below, 27.66 um to the data row
                                                                    (20.25 and 19.29 um in the plan)
longest read-data wire       outer channel (x 22.8, y 83.7) to the  about 227 um, 250 um before
                             south centre (x 168.1, y 2.2)
============================ ====================================== ========================================

The LSU request pins stand at the south edge under the cluster's middle, as
before, and the two tag pairs keep the middle slots, so the request spans the
two tag channels, 25.9 um apart. The alias loop (reverse-index read, compare,
way select) stays inside the cluster and the logic beside it. Another
arrangement (the data row split over north and south edges, or a second row
of tag macros) would shorten no path that binds and would put read data on
both edges of the logic.

Routing budget
~~~~~~~~~~~~~~

Every data macro has 128 read-data bits, 128 write-data bits, 8 address bits,
write and chip enable and a clock pin on its channel edge (metal 4). Read
data and the enables are the macro's own; write data and address are shared
by the four ways of a bank, whose macros face two adjacent channels. Each
channel therefore leads 256 read-data, 4 enable, 128 write-data and 8 address
nets south across the row's edge, 396 nets, and the 512 data and 130 control
nets of the L2 pins on the north edge cross the whole row. Tracks across the
row's south edge, per pitch of one pair and its channel (41.49 um), after the
router's 10% margin and its reduction of each layer for straps (16.3% on
metal 5 and 12.1% on metal 7, as the global router reports them for this
grid):

========================== ============== ============== ==================================================
layer, where               tracks, raw    usable         note
========================== ============== ============== ==================================================
M3 in the channel          223            201            the macros block metals 1 to 4 over their area
M5 in the channel          167            126            core straps 0.216 um every 4.32 um
M7 in the channel          125            99             straps 0.288 um every 10.8 um
M5 over the two macros     697            525            macro straps 0.12 um every 3.6 um
M7 over the two macros     522            413
all                        1,734          1,364
========================== ============== ============== ==================================================

Against that stand 396 nets of the pair's channel and about 80 of the L2
nets (642 over eight pitches), about 35% of the pitch's tracks. The channel's
own 426 tracks hold the 396 nets if each goes straight down, with little
to spare (93%); the rest reaches the macros' tops on metal 6, which is
free over the macros. The tag cluster's channels carry 158 nets each (79 per
macro) against the same 426 tracks, 37%. The budget is met without a change:
the channels stay at 8.046 um, the L2 pins keep their places along the north
edge, the macro straps keep their pitch, and the soft blockage in the lowest
8 um of each data channel stays, so that global placement leaves the mouths
to the wires. Where global routing overflows at the mouths, the first remedy
is a taller mouth blockage, then the macro straps' pitch.

Pins
~~~~

The pin table is the base's. Along the south and north edges each position
and step is scaled by 336.258 / 359.856 = 0.934424, along the west and east
edges by 170.100 / 183.060 = 0.929204, and each pin is put on the nearest
track of its layer. The narrowest step, 0.576 um on metal 5, becomes 0.538 um,
11.2 tracks; the pin script fails if two pins fall on one track, so the order
along each edge is the base's. The sign-off configurations of the compact
layout hold the pin order against the base layout with ``[frozen]`` keep
``pin_order``, which the sign-off command compares across the two outlines
(the first compact floorplan: 0 changes). The pins' shapes and positions
differ from the base's by design and are not frozen.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid script is the production layout's. The bump array, one pad per rail
every 50 um and the rails 25 um apart, centred on the smaller die, has 13
columns in place of 14: 7 VDD columns at x = 18.129 + 50 *i* (*i* = 0 to 6)
and 6 VSS columns at x = 43.129 + 50 *i* (*i* = 0 to 5), at y = 10.05 + 50 *j*
(*j* = 0 to 3), 28 VDD and 24 VSS pads. The supply points, three along each
M9 strap under a pad, are in signoff/wulfenite_l1d_compact.power.toml, which
the sign-off compares with the flow's output. Estimate at 1 GHz: the same
power (178.3 mW at 1 GHz in the production layout, run S14) through 28 VDD
pads, as before, and 24 VSS pads in place of 28 over a shorter span; the
production layout's 1.74% and 1.88% (S14) scale to about 1.8% on VDD and
about 2.2% on VSS, under the 3% limit.

Clock arrival at the tag and reverse-index macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the production layout each tag and reverse-index macro takes its clock
through one BUFx12f from the net above the nearest register leaf, one strong
stage driving one 25 fF pin. It arrives about 37 ps before the registers'
mean at SS and about 25 ps after it at FF (S14), so the LSU request into the
tag macros needs about 83 ps at FF, and the hold buffers that give it cost
setup at SS. In S20 that path keeps +25.3 ps of setup and +6.5 ps of hold at
1 GHz (design review F2). The compact layout keeps the branch's
shape, one buffer on the net above the nearest leaf, the stage count of a
register leaf, and sizes each macro's buffer among the BUFx2 to BUFx12f
sizes that the register leaves use so that the macro's clock arrives with the
registers' mean at both corners at once: the sum of the two distances, the
slow corner's late arrival and the fast corner's early one, is the least.
The report of ``make worst-paths`` gives each macro's clock arrival against
the registers' mean at the corner it times. The target is the project's, not
a limit: every path class at 1 GHz with at least +20 ps of setup at SS and
+5 ps of hold at FF, so that a metal-only fix on any of them can be released
at 1 GHz. The data macros keep their branch, with its channel buffers in the
middle of the narrower channels.

Spare cells
~~~~~~~~~~~

The compact layout keeps the production layout's rules (control clusters on
a 24 um grid, logic clusters on a checkerboard outside them, none with fewer
than 20 first-placement cells within 20 um, the production control patterns)
and the own check's bounds (at most 40 spares in one 10 by 20 um bin, at most
5 clusters with fewer than 20 logic cells within 20 um). The rules are named
by layout: the production and compact layouts take them, the base layout
keeps release 1.1's.

Results
~~~~~~~

The runs K1 to K3 (records in runs/) built the layout on the netlist before
the three RTL fixes of S20, and S17 and S18 signed it off. S20 built it again
with K3's scripts from the RTL that mends those defects and signed it off at
both grades.

====== ============================================ ========== ========== ============= =================================
run    change                                       setup at   hold at    global route  binding path
                                                    SS, 1 GHz  FF         overflow
====== ============================================ ========== ========== ============= =================================
K1     the plan: cluster a quarter up, ECO stage at +7.0 ps    +12.4 ps   5 edges       LSU request into the tag macros
       its own margins
K2     cluster 12 um above the core edge, ECO stage +14.5 ps   +7.8 ps    1 edge        LSU request; the ECO's hold
       to +20 and +5 ps                                                                 repair took 11 ps of setup
K3     ECO stage to +20 ps of setup, hold at its    +24.2 ps   +5.6 ps    1 edge        LSU request (setup), L2 fill in
       own 3 ps                                                                         (hold)
S20    K3's scripts on the RTL that mends three     +14.3 ps   +10.4 ps   2 edges       LSU request (setup and hold)
       defects
====== ============================================ ========== ========== ============= =================================

K3 met the project's target for a metal-only fix at 1 GHz (+20 ps and +5 ps)
in every class, by 4.2 ps and 0.6 ps. The compact layout of S20 meets it in
every class but the LSU request into the macro pins, which keeps +14.3 ps of
setup at SS and +10.4 ps of hold at FF (``make worst-paths``). The flow's
extraction read that path 7.6 ps better than sign-off's (+21.9 ps), so the
ECO stage, which repairs setup to +20 ps on the flow's extraction, left it
as routed. Repairing to +28 ps on the flow's extraction gave +17.3 ps of
setup and +7.5 ps of hold, and was not taken.

The tag and reverse-index macros' buffers are sized at the clock tree among
BUFx2 to BUFx12f, and in S20 the tag macros take their clock +4.7 to +5.9 ps
from the registers' late mean at SS and -0.1 to +1.2 ps from it at FF,
where the production layout has them 35 ps early at SS and 13 ps late at FF
as a port's check takes them. As the checks take them, with the 5% derates
on each side, the compact layout's tag macros stand 26.8 to 27.7 ps early at
SS and 19.2 to 20.4 ps late at FF; that part is the derates' and no buffer of
the register leaves' family removes it. What gives the LSU request its window
is the hold padding: an ECO stage that repaired hold to 5 ps on the flow's
extraction, which reads hold up to 4 ps worse than sign-off's, padded a
0.4 ps miss and took 10 ps of setup (K2), so the stage keeps its own 3 ps
margin.

Global routing leaves two gcell edges one track over their adjusted capacity
(S20); detailed routing ends with no violation. The busiest 2 um bins of the
global route's guides in the data channels use 92% of the metal-3 tracks,
82% of metal 5 and 91% of metal 7 (production layout: 89%, 72%, 80%), and
over the data macros 71% of metal 5, 75% of metal 6 and 86% of metal 7 (69%,
70%, 77%); those are raw tracks, before straps.

The static drop on the workload is 1.84% on VDD and 2.36% on VSS at 1 GHz
and 1.66% and 2.13% at 900 MHz (S20), within the 3% limit; VSS comes out
above the plan's estimate of about 2.2% at 1 GHz, its worst point at the tag
macros (172.6, 34.8 um). Power on the workload is 178.24 mW at 1 GHz and
160.74 mW at 900 MHz, about as in the production layout.

Floorplan
---------

The macros' signal, clock and power pins all lie on their west edge in the
R0 orientation (metal 4). In that orientation read data occupies the southern
37 um of the edge, write data the middle, and address, write enable, chip
enable and clock the northern 6 um. The macros form facing pairs: the western
macro of a pair is mirrored about the y axis (MY) so that its pins face east,
across a channel, towards the R0 macro east of it. The plan's wording, macros
"mirrored about the x axis so that address, enable and clock pins face south",
is wrong for these macros: mirroring about the x axis keeps every pin edge on
the west and only reverses the pin order, so no two macros would share a
channel. Pins face east or west, and in both orientations the read data lies
at the south end of each channel, nearest the word registers.

============================ ====================================== ========================================
quantity                     derivation                             value
============================ ====================================== ========================================
die                          outline of about 2:1                   359.856 x 183.060 um (1.97:1)
core                         die less 2.160 um on each side         355.536 x 178.740 um, 63,548 um2
data macro                   fakeram_256x128                        16.72 x 84.0 um
tag and reverse-index macro  fakeram7_256x34                        8.93 x 42.0 um
data channel                 (355.536 - 16 x 16.72) / 8, in sites   10.962 um (203 sites of 0.054 um)
                             of 0.054 um
data row                     16 x 16.72 + 8 x 10.962                355.216 um of the 355.536 um core width
data row height              one macro, its base on a row           84.0 um, from y 96.67 to 180.67 um
logic area below the row     96.67 - 2.16                           94.51 um high
tag cluster                  8 x 8.93 + 4 x 10.962                  115.288 um wide, 42.0 um high, centred in
                                                                    x, from y 25.68 to 67.68 um
space around the cluster     25.68 - 2.16, 96.67 - 67.68            23.52 um below, 28.99 um to the data row
longest read-data wire       outer channel (x 24.5, y 96.7) to the  about 250 um
                             south centre (x 179.9, y 2.2)
macro area                   16 x 16.72 x 84.0 + 8 x 8.93 x 42.0    22,472 + 3,000 = 25,472 um2, 40.1% of
                                                                    the core
cells and taps at 51%        0.51 x 63,548 - 25,472                 6,938 um2
restart revision             the routed restart's cells and taps:   51.68% (run S7), against the base's
                             (25,472 + 7,370) / 63,548              51.07% (run S8)
spare cells                  the routed layouts with spares         base 51.37%, restart 52.26% (run S20)
============================ ====================================== ========================================

Utilization is standard cells, taps and macros over the core area, as the
floorplan and area reports of OpenROAD count it, measured by the project's own
script. The outline was fixed at RTL freeze so that the routed base revision
is near 51%. The height is what is adjusted, since the data row sets the
width. It was set again, 18 rows taller, when ``LINE_BUFFERS`` went from 3 to
4, before any restart layout existed. The restart revision keeps the outline
and reaches 51.68% rather than the 55% of scaling 51% by 8%, because the
macros, 40% of the core, do not grow. The requirements' "about 55%" is that
scaling of the whole utilization. Under this definition the same growth of
the cells alone gives about 52%, which the own check of the restart accepts
from 51% to 53%. Its 49,740 instances lie within 10% of the planned 52,000.
The spare cells of release 1.1 add about 0.35 points to each revision (runs
S11 and S12), which both bands hold.

The sixteen data macros form one row along the north core edge, in four bank
groups from west to east. Each group holds the four ways of one bank as two
facing pairs (ways 0 and 1, ways 2 and 3), and each channel holds the way
multiplexer, store merge, write-data multiplexers and line-buffer data of its
two macros. The row fixes the least width of the outline. Fill data comes
down from the north pins over the macros on metal 5 to 7. The eight tag and
reverse-index macros stand as four facing pairs in the south half, centred on
the clock pin, with the tag pairs in the middle (reverse index ways 0 and 1,
tag ways 0 and 1, tag ways 2 and 3, reverse index ways 2 and 3), so that the
request address spans the two tag channels, 28.8 um apart. The arbiter, tag
compare and reverse-index compare sit beside them. The load-align logic and
load-data registers lie at the south edge next to the ``lsu_`` pins, the
register block at the west edge next to the ``axi_`` pins, and line-buffer
control at the centre below the data row.

Every macro has a halo of 1.08 um, which is also a placement blockage. The
lowest 8 um of each data channel carry the read and write data of both ways
southwards and hold a soft placement blockage, which removed the routing
overflow seen there. All channels are narrower than 14 um and get taps placed
by script. Every pin has a fixed position from the pin table (flow/pins.txt),
on metal 5 on the long edges and metal 4 on the short ones: LSU and TLB on
the south edge around the clock pin, L2 on the north edge, AXI4-Lite and
``clk_axi_en`` on the west edge and scan on the east edge. Both revisions use the same table. The floorplan script finds the macros
by master name and reads bank and way from the instance path.

Power grid and bumps
--------------------

Signals use metal 1 to 7, and metals 8 and 9 carry power. The block is fed from
the chip's bumps, one for each rail every 50 um in x and y, the two rails 25 um
apart, each a 16 um pad on the metal-9 straps. The bump array is centred on
the die, which gives 28 VDD pads at x = 17.428 + 50 *i* and 28 VSS pads at
x = 42.428 + 50 *i* (*i* = 0 to 6), at y = 16.53 + 50 *j* (*j* = 0 to 3).
The grid script writes the sign-off's supply points from the same numbers,
three along each of the two M9 straps under every pad, as the table that both
sign-off configurations include (signoff/wulfenite_l1d.power.toml), and the
sign-off and CI compare the committed table with the flow's output.

====== ================= ===================== =========================================
layer  width             pitch                 use
====== ================= ===================== =========================================
M1, M2 0.018 um          every row             rails
M5     0.216 um          4.32 um               straps to the rails and macro pins
M6     0.288 um          5.4 um                straps
M7     0.288 um          10.8 um               straps
M8     1.6 um            10.8 um               mesh
M9     1.6 um            under each pad        two straps 4 um either side of the pad
                                               centre
====== ================= ===================== =========================================

Static IR drop must stay within 3% on each rail, with 4 mW for each data macro
and 1.5 mW for each tag or reverse-index macro added at full rate, 76 mW for
the 24 macros (84.4 mW at 1 GHz, whose limits scale the macros' powers by
1,000/900). The block is one level, so the whole 3% applies from the pads
down. The plan wanted straps below metal 8 only where rails and macro pins
need them. The first grid of that kind gave 6.6% drop on VDD in the flow's own
analysis, and making each layer ideal in turn showed metals 6 and 5 as the
cause, so metals 5 to 7 carry straps over the whole core. That costs about 14%
of the metal-5 and metal-6 tracks.

Clock tree and scan
-------------------

One clock tree is built from the ``clk`` pin. The tag and reverse-index
macros hang on their nearest register-tree leaf. The data macros, whose clock
pins lie at the north end of their channels 60 to 70 um from the register
leaves, have a branch of their own: a trunk buffer beside the root, one buffer
under each bank group sized so that its four macros are clocked about 20 ps
before the registers' mean arrival, and one buffer at the top of each channel
for its two macros. One buffer ahead of the register tree's root delays every
register alike, which the port budgets absorb because they count from the mean
arrival. ``clk_axi`` is the output of the clock gate and has its own small
tree. The project's check bounds the skew over every register and macro clock
pin to 60 ps and the insertion delay to 400 ps.

Scan uses SDFH flops in eight chains of equal length, stitched by location
after the first global placement, with ``scan_en`` on its own buffer tree and
on the test enable of the clock gates. A chain ends at its ``scan_out`` port
through the last flop's inverted output, so chains invert. Shift runs at
100 MHz in mode ``shift``.

Spare cells and metal-only changes
----------------------------------

Both revisions carry spare cells, so that a logic fix found after tape-out
costs only metal masks. Spares are grouped in clusters of two kinds. A
control cluster holds what a typical late fix in control logic needs (a few
gates, two registers, an inverted or buffered copy of a signal), and a logic
cluster holds one of each kind. Each cluster has two
tie cells that hold every spare input low. All spares are RVT, the threshold
of most of the logic, since a metal-only change cannot swap a threshold.

========= ======= ======= ===== ================================================
kind      cell    control logic use
========= ======= ======= ===== ================================================
``inv``   INVx2   2       1     inversion, the select of a multiplexer
``buf2``  BUFx2   1       1     a copy of a signal, a hold delay
``buf4``  BUFx4   1       1     a copy driving a longer wire or several loads
``nand2`` NAND2x1 2       1     enables, gating of a condition
``nor2``  NOR2x1  2       1     enables, a synchronous clear ahead of a register
``aoi21`` AOI21x1 1       1     set and clear terms of a state bit
``oai21`` OAI21x1 1       1     the dual of ``aoi21``
``aoi22`` AOI22x1 1       1     two-term select, inverted
``oai22`` OAI22x1 1       1     the dual of ``aoi22``
``ao22``  AO22x1  1       1     2:1 multiplexer with an ``inv`` on the select (the
                                kit has no multiplexer cell without the barred
                                small drives)
``xor2``  XOR2x1  1       1     compares, parity, a polarity change
``flop``  SDFHx1  2       1     a register of the kind the design uses
``icg``   ICGx1   0, 1    0, 1  a clock gate, in a cluster that has none in another
                                within 48 um
``tie``   TIELOx1 2       2     one for each of the cluster's two rows
========= ======= ======= ===== ================================================

The design's registers have no reset pin. Every reset is synchronous and
goes through the logic ahead of ``D``, so a spare register with a reset uses
a ``nor2``, ``aoi21`` or ``ao22`` of the same cluster ahead of its ``D``.
A control cluster is 8.5 um of cells in two rows (2.3 um2), a logic cluster
4.8 um (1.3 um2), with the tie cells at the west end of each row.

Clusters are placed from the first global placement, the one that the scan
chains are stitched from, on a grid of 12 um bins over the core. Every bin
that holds at least four registers of the control units gets a control
cluster at its centre: the arbiter, the line buffers and miss queue, the
reverse-index and alias path, the flush walk and the register block, without
their data registers. Release 1.1's patterns leave out the register block's
read data (a name with ``data``) and the event counters, and their
pending-load pattern matches none of the restart's ``restart.pending_loads``
registers. The 1 GHz layout's patterns add the 32 read-data registers, the
96 counter registers and the 72 pending-load registers outside the entries'
data (section The 1 GHz grade). Every second bin in each
direction elsewhere gets a logic cluster, whether the first placement put
logic there or not, because the timing-driven placement that follows moves
logic into bins that the first one left empty. A cluster goes on the nearest
free pair of rows to its bin's centre, clear of the macros, their halos, the
channel mouths and the taps. It is placed as a fixed instance before the
timing-driven global placement, which then places the logic around it, so no
later stage moves, resizes or removes it. Its cells and tie nets are marked
dont_touch, which keeps repair, buffer removal and the removal of unloaded
cells off them.

The count follows from the reach. A control register lies within about 8.5
um of a control cluster, and any point of the core within about 24 um of a
cluster. Gate kinds of both recipes are thus within about 25 um of a control
register, and its driver of ``D`` may lie up to 20 um further. The project's
check bounds the distance from every control-unit cell (the registers and the
cells driving their ``D``) to the nearest unused spare of each kind to 45 um,
and to 70 um for the clock gate. The check also reports the spares by kind
and region.

The first placement of the base gives 130 clusters, 30 of them control
clusters, with 1,704 spare cells (24 of them clock gates) and 260 tie cells.
That is 3.6% of the layout's 46,791 other logic cells and about 245 um2, and
it took the routed base from 51.07% to 51.44%. The restart places its own
clusters by the same rule from its own first placement: 129 clusters (31
control), 1,696 spares and 258 tie cells, 3.4% of its logic cells, at
52.00%. In both routed layouts every kind but the clock gate lies within 21
um of every control-unit cell, and the clock gate within 45 um.

Spare inputs, the clock, scan input and scan enable of the spare registers and
the clock and enables of the clock gates are tied low through the cluster's tie
cells, and spare outputs are left open. Spare registers are on no scan chain and
on no clock tree. Clocked and chained, 160 registers would load the leaf nets,
take hold buffers and burn clock power for cells that may never be used. A fix
that uses one connects its clock to the nearest leaf net of the clock of the
registers whose logic it joins, ``clk_axi`` for the register block and ``clk``
elsewhere, and never to a macro's clock net. Leaf nets are a few micrometres
away in control areas. The register keeps its scan enable low, so it stays out
of the chains and the scan check names it as a spare. A fix that uses a spare
clock gate connects its test enable to the nearest net of the ``scan_en``
tree, as the register block's clock gate has it, so that the registers behind
it still shift. Every spare name begins with ``spare_``, followed by the
cluster number, the kind and an index (``spare_017_nand2_1``), and the tie nets
are ``spare_017_low_0`` and ``spare_017_low_1``.

A metal-only change may connect and disconnect pins of existing cells, take a
spare into the logic by moving its inputs from the tie net to logic nets and
connecting its output, tie a used spare off again, take a cell out of a path
by rewiring around it, and route the nets it touches on metals 2 to 7. It may
not add, move, resize or remove any cell, tie, tap, filler and decap cells
included, or change a cell's threshold.

A spare is taken beside the pin whose net the fix cuts, beside the driver for
a gate on an output and beside the load for a gate on an input, and on the
same side of the data macro row. Taken from a cluster half-way along a long
net, it adds the detour to the net. A spare gate costs 24 to 66 ps on a short
net at SS, so a fix on a path with less slack than that, such as the LSU
request or the TLB page into the tag macros, goes ahead of the path's hold
buffers and takes one of them out of the path in the same change, and is
timed at SS and FF. A metal-only change of the production layout is released
for the 1 GHz grade only when its own sign-off passes at 1 GHz, and otherwise
for 900 MHz alone: at 1 GHz the LSU request path into the tag macros has
+25.3 ps (run S20), less than most spare gates, and its window is set by the macros' address hold at FF against the
port's 0 ps hold budget, not by logic that a fix could remove.
The flow's metal-only ECO stage starts from the released routed layout and a
change script, refuses any change to the cells, reroutes only the touched nets
and writes a new layout. The equivalence checker compares its netlist with the
changed RTL, and the sign-off's frozen check compares its base layers, pins,
pin order and outline with the released layout.

Threshold voltages
------------------

SLVT cells are at most 35% of the standard cells, LVT is unrestricted, and RVT
may be used for hold buffers and leakage. Synthesis reads all three libraries
at SS and mixes them, and the project's script counts the share on the placed
and routed design.

Verification
------------

The testbench is written from *Wulfenite-L1D interface* and this specification
by a different author than the RTL, and checks every response against its own
reference model. Each run names its test, and every run passes only if no
check fails.

================ ===============================================================================
run              content
================ ===============================================================================
workload         sustained hits without bank conflict; prints ``FIGURE throughput_pct`` (accepted
                 requests over offered cycles), ``FIGURE load_to_use_cycles`` (largest over load hits),
                 the throughput of stores to clean lines, and the activity for power
random           random loads and stores over all four colors
aliases          few physical lines seen at many colors, with fills at once
capacity         more lines than the sets hold
backpressure     every fill buffer taken, L2 channels throttled
tlb              faulting and untranslated accesses, which must leave no trace
flush            flushes with misses outstanding and traffic offered
waydisable       mask writes, the refused mask 1111, disabling ways that hold dirty lines
registers        register map, strobes, read beside write, counters, same-set refusals. A miss
                 with nothing behind it and a miss with a hit to its physical set one cycle
                 behind it are not counted in ``SAME_SET_STALLS``
resets           each reset alone in mid-traffic, and an access in the first cycle after each.
                 Each reset alone after one, two and three flushes, which starts no flush
                 (``lsu_req_ready`` stays high, ``FLUSH`` bit 0 reads 0, no eviction, dirty lines
                 still hit)
hazards          loads and stores around fills, moves and evictions (the failing cases of the
                 design review), victim order, held ways, victim buffers, stores racing an
                 eviction. Dirty lines moved or evicted as paired victims, which must be written
                 back, an alias move refused while a pending fill holds its target way, and a
                 store to a clean line one cycle ahead of the miss that must evict it. A second
                 miss to a line waiting in each fill buffer, from its own color and another, with
                 the page all ones or all zeros above bit 7, and while every fill buffer is taken
                 a miss to each line one address bit away, which must be refused. Two misses to
                 one set from different physical sets in consecutive cycles, with each way
                 enabled alone, the second refused
cases            the directed cases of tests/cases/, each after both resets and ended by a flush
                 compared with the reference model
================ ===============================================================================

Every run also checks in every cycle that ``lsu_resp_forward`` is 0 while
``INFO`` bit 8 reads 0. Before each count of flushes in the resets run both
domains are reset together, so that a flush command kept as a toggle would
fail at the odd counts.

Both revisions are checked with the same twelve runs. Neither the flow nor
the testbench sets parameters, so the restart revision's design description
defines ``L1D_EARLY_RESTART`` as 1 for the RTL and the testbench alike, and
the testbench learns the revision from ``INFO`` bit 8. In the restart revision
the reference model checks in every run that every response with
``lsu_resp_forward`` set:

* has status DONE and the data that the reference model gives for its load,
* carries the ``lsu_resp_id`` of a load that was answered WAIT on a fill
  buffer, took an entry by the rules of *Wulfenite-L1D interface*, section
  Early restart, and has not been answered again since,
* is registered at the first edge, from the second edge after the beat of
  its half on, at which no other response is registered, and before the
  wake-up of the buffer that the load waits on.

The directed tests of early restart are listed below with the run that holds
them. The hazards run calls the eight tests of ``test_forward`` after its own
tests, and only when ``INFO`` bit 8 reads 1. The testbench also accepts
``+test=forward``, which runs those eight alone, but neither design
description lists it, so sign-off runs them only inside the hazards run of the
restart. ``one_edge_reset``, ``hazard_fill_wakeup`` and the cases of the
replay model run in both revisions, and the base answers them without
forwarded responses. The last column names the rows of *Wulfenite-L1D design
review*, section Early restart, that a test answers. Rows R5 to R11 have no
directed test of early restart, and that section gives what answers them.
Both revisions pass all twelve runs.

=============================== ================================================= ==================== =======
test                            checks                                            run                  rows
=============================== ================================================= ==================== =======
``forward_two_words``           two loads waiting on one absent line, to two      hazards, restart     none
                                words of one half, one word in each half or the
                                same word, each forwarded three cycles after the
                                beat of its word, the second one cycle later
                                where both share a beat
``forward_late_wait``           a second load 1 to 13 cycles after the first,     hazards, restart     R3
                                forwarded if answered WAIT at or before the first
                                beat, or one edge after it with the other half,
                                and otherwise issued again after the wake-up
``forward_full_table``          five loads waiting at once, of which the first    hazards, restart     none
                                four take the entries and the fifth gets none,
                                even after an entry is freed
``forward_store``               a store to the forwarded word or to the other     hazards, restart     R2
                                half of its line, 1 to 12 cycles after the load,
                                and the word read back
``forward_resets``              every entry in use across ``rst_n``, which        hazards, restart     none
                                abandons them, and across ``axi_aresetn``, which
                                leaves them to be forwarded
``forward_behind_hits``         a forwarded response among 40 back-to-back hits,  hazards, restart     none
                                each of which keeps its five cycles
``forward_around_first_beat``   a load answered WAIT at edge *w* on a buffer held hazards, restart     R3
                                by a store miss, with the two beats at edges from
                                before *w* to after it, which takes an entry as
                                the Enter step says and is then forwarded two
                                edges after the beat of its half
``victim_wake_beside_entry``    the wake-up of victim buffer 8 + *n* while an     hazards, restart     R4
                                entry of fill buffer *n* waits, at its forwarded
                                response and later, which neither drops nor
                                delays the entry
``forward_load_to_use``         16 loads to absent lines in an idle cache, each   workload, restart    none
                                forwarded at its first issue; prints ``FIGURE
                                forward_load_to_use_cycles``
``one_edge_reset``              ``rst_n`` low at one edge while a response is     resets, both         R1
                                due, a miss request waits and, in the restart,
                                an entry is ready. Nothing of before is
                                answered, woken or sent to L2 after it, and in
                                the restart a miss after the sweep is forwarded
``hazard_fill_wakeup``          loads and stores to a line in every cycle around  hazards, both        R2
                                its fill, with the reference model's check that
                                no store to the line of a waiting load is
                                answered DONE before its buffer's wake-up
``entry_after_first_beat.case`` a load decided while the beat register holds its  cases, both          R3
                                half, which takes no entry, and a later miss on
                                the same fill buffer whose beat answers no
                                earlier load
``forward_at_wakeup.case``      two loads on one fill among back-to-back hits,    cases, both          none
                                of which only the first is forwarded, and the
                                second is issued again after the wake-up
``wait_on_victim_buffer.case``  a load waiting on victim buffer 8 while fill      cases, both          R4
                                buffer 0 receives the line that evicted it, which
                                gets no forwarded response
=============================== ================================================= ==================== =======

Beside the testbench the project runs a scan-shift simulation through every
chain, a four-state simulation in which no control output is unknown after
reset, and scripts for utilization, skew, insertion delay, the Vt mix, pin
positions and the instance count. The directed cases in tests/cases/ come from
the protocol models and are described there.

The mutant check of the sign-off draws its mutants from the RTL, and a mutant
that survives gets a directed test where a port can show it. Five mutants of
the base revision survive the latest run of the check, after the test for a
sixth, ``held_color_lookup``, was added. The table lists them
with the proof that covers them, if any, and adds the ``fill_waited`` mutant,
which the check's own proof replaced in that run but which survived an earlier
run when that proof ran out of time.

Four mutants of the table are proved to change no output of their unit. For
each, ``make proofs`` builds a copy of the unit with the
mutant applied and proves by k-induction (depth 4, depth 2 for the flush unit)
that the unit and the copy, started in the same arbitrary state with a reset
in the first cycle and then given the same unconstrained inputs, hold equal
registers and drive equal outputs in every cycle. The flag ``fill_waited`` of a free fill
buffer is not read and is left out of the comparison. Each proof also proves
the invariants of the unit that it needs, which the table names.

The ``last_victim[1]`` mutant leaves the two copies apart for two cycles after
a reset. In those cycles an output that has a valid is compared only while the
valid is asserted, and the proof assumes three promises of the units that
share the reset. The pipeline makes no decision in the cycle after a reset,
the arbiter delivers no capture in the two cycles after a reset, and the
reverse index accepts only a write that is offered. The target proves these
promises on those units as well (``reset_promises``). All proofs together take
about 25 minutes and are not run in CI.

The other three survivors are not proved. At the ports of the miss unit, with
unconstrained inputs, the ``victim_dirty`` and ``held_color`` mutants change
its registers, so a proof has to include the tag macros, the reverse index and
the stalls of the pipeline. They rest on the argument in the table alone, and
if it holds, no test can show them at the ports of the cache. The
``held_color_lookup`` mutant is not hidden, and the directed test
``held_paired_location`` of the hazards run catches it: a miss through another
color that would take the location held by fill buffer 2 as its paired victim
must be answered RETRY.

===================== ========================================== ================== =============================================
logic                 change                                     proof              reason
===================== ========================================== ================== =============================================
``fill_waited``       a WAIT on fill buffer 0 no longer sets it  ``fill_waited``    The allocation sets it, so it is set in every
                                                                                    valid fill buffer (proved), and the flag of
                                                                                    a free buffer is not read.
``fill_free``         for fill buffer 2 the waiter term is       ``fill_free``      Every valid fill buffer has a waiter. Each
                      inverted, so a finished buffer is freed                       line write takes a slot of its own, and a
                      when it has a waiter or is woken                              fill buffer finishes three cycles after its
                                                                                    line write, so at most one finishes in a
                                                                                    cycle and the wake-up of that cycle names it
                                                                                    (proved). Both forms then free that buffer.
``victim_valid``      the flush walk offers a victim in any      ``victim_valid``   Victims are pending only in the eviction
                      state while one is pending                                    state (proved).
``last_victim[1]``    not reset                                  ``last_victim``    Only a miss decision reads it, no miss is
                                                                 and                decided in the cycle after a reset, and it
                                                                 ``reset_promises`` is written with 0 at the end of that cycle.
                                                                                    The way choice of that cycle is written only
                                                                                    into free buffers and queue entries, which
                                                                                    the next cycle writes again.
``victim_dirty``      for victim buffer 1, a store that hits     none               The store writes the dirty bit into the tag
                      the victim's location before its                              macro in the cycle after its compare, when
                      eviction read no longer sets it                               no line-buffer slot can be granted, and the
                                                                                    victim's own tag read copies it. From that
                                                                                    tag read until the eviction read
                                                                                    ``lsu_req_ready`` stays low, so no store
                                                                                    comes in between.
``held_color``        for way 2 and color 3, the hold on the     none               Each location has one reverse-index entry, so
                      location that the previous decision took                      a miss whose entry names a location that the
                      is lost                                                       miss one cycle ahead took shares its physical
                                                                                    set with that miss or with a line of its set.
                                                                                    The one-cycle alias loop refuses it before
                                                                                    the hold is used.
``held_color_lookup`` for way 1 and color 3, the hold by fill    none               Not hidden; caught by the test
                                                                                    ``held_paired_location`` (hazards run).
                      buffer 2 compares the way of fill buffer 3
===================== ========================================== ================== =============================================

Protocol models
---------------

The miss, eviction and replay protocol, the reverse-index pipeline and the
forwarded responses of the restart revision are model-checked in Murphi, with
the models in model/. ``make model`` runs the three models, the replay model
at two sizes, each run with four threads and a limit of five minutes, and
``make model-faults`` runs each model once with each fix turned off and
expects a counterexample. ``make model`` takes about six minutes and ``make
model-faults`` about four and a half.

``l1d_protocol.m`` is the message model. It holds two LSU requests in flight,
two ways of one set, three lines, two fill buffers and two victim buffers, the
miss, fill and eviction channels with their beats, and an L2 that answers
misses in any order. A request is decided in one step and its response
follows in order, so a wake-up can overtake a WAIT response. A message that
its receiver's state does not expect is an error. It checks that a line has a
single copy in the cache and the buffers, that every cached, evicted and L2
copy holds the last store, that a miss request for a line is never sent while
its eviction is incomplete, that a wake-up never precedes a WAIT response on
its buffer, and that from every state all WAITs can be woken (a liveness
property). It leaves out the pipeline's timing, the reverse index, TLB faults,
flush, way disable and resets, and it keeps one data bit for each line.

``l1d_pipeline.m`` is the cycle model. One rule firing is one clock cycle of
stages R, A, B and the decision cycle (called C there), with the tag, data and
reverse-index tables, two fill buffers and two victim buffers, two colors of
one set index, one way, and three lines, two of them in one physical set so
that paired eviction occurs. Macros are single-ported, line-buffer work has
priority over pipeline reads, and only the stalls and holds of the plan and
those listed below are modeled. Data are a flag on each copy that says whether
it holds the line's last store. Deadlock is checked by letting the LSU stop at
any state, after which L2 answers at once and the buffers must drain,
otherwise the checker reports the unchanging state. It checks the single copy
of each line, that tags and reverse-index entries describe each other, that no
store is lost and that every load returns the last store. It leaves out the
other ways, banks and pseudo-LRU (way choice among ways is not exercised), the
response and wake-up protocol, which the other model covers, and stores
through the first color. The model looks up the line buffers in A, a cycle
earlier than the RTL. The line buffers take their operations in a fixed order
as soon as they are ready, while L2 may answer at any time. Every victim is
read and written back, where the RTL writes back dirty ones only. The model
writes a new line's reverse-index entry with its line write, where the RTL
writes it right after the decision. In the RTL a later miss to that line then
matches its fill buffer in B, and a miss that finds the entry finds its
location held, so the earlier write is not checked by the model and rests on
the holds.

``l1d_replay.m`` is the cycle model of the restart revision. One rule firing
is one clock cycle of stages A, B and F with the ready register, the
line-buffer slot and its grant, the wake-up choice, the beat register and the
pending-load entries. It holds two fill buffers, one victim buffer, two
entries, two colors of one set index with one way each, and two lines of two
words, one word in each half. A miss to a line cached in the other color is
an alias move, and a miss to a valid way evicts its line. Two LSU ids are
followed from their requests to their answers. Beside them the LSU may issue
a load or store hit of another id in any cycle, so that every response cycle
can be taken and a ready word has to wait for a free one. A beat of a fill
can reach the beat register in any cycle from the cycle after the decision,
earlier than L2 can answer, the second beat after the first with no beat of
another fill between. L2 accepts eviction beats at once. A flush command can
be written whenever none is pending and lost by a reset of the AXI domain
alone, and ``rst_n`` returns the cache, the LSU and L2 to
their reset state, with dirty data lost. Data are a flag on each copy, as in
the pipeline model. A second run sets one entry, so that a waiting load finds
every entry taken.

A load answered WAIT on a fill buffer counts as answered once if it gets
either one forwarded response before the wake-up of that buffer, after which
the LSU takes the wake-up as concerning other loads only, or the wake-up
without any forwarded response, after which it is issued again. The model
checks the properties below, besides the single copy of each line, current
cached, buffered and L2 copies, and current data for every load that hits.

====================== ========================================================================
property               check
====================== ========================================================================
one answer             a forwarded response must name a followed load that waits on a fill
                       buffer, and completes it. A second forwarded response, one after the
                       wake-up, or one for a store or for a load waiting on a victim buffer
                       therefore fails
before the wake-up     no forwarded response in the cycle of its buffer's wake-up
right word             the forwarded word comes from the load's own line and half
current data           the forwarded word holds the last store to it
no store in between    a store to a line in a fill buffer from L2 merges no earlier than the
                       cycle of that buffer's wake-up, so it is answered DONE after it
no entry leak          every entry belongs to a load that waits on the entry's fill buffer,
                       which holds the load's line, and no load has two entries. A flush
                       starts its walk with every entry free
no deadlock            from every state the LSU may stop issuing while L2 sends at once, and
                       within 40 cycles every request must then be answered and every buffer
                       and entry freed. The rule runs these cycles on a copy of the state, so
                       they add no states. The longest drain takes 11 cycles
====================== ========================================================================

The replay model leaves out the third and fourth entries, further fill and
victim buffers, the reverse index and paired eviction, the way choice,
pseudo-LRU, banks and the delay stage, TLB faults and untranslated requests,
way disable, the initialization sweep and the miss channel. With two lines and
one way in each color at most one victim is pending, and a run with a second
victim buffer reached the same states. Decisions read the current state, and the
one-cycle alias loop is modeled only as the refusal of a miss one cycle behind
an allocation for its line or for the line that allocation evicts. The holds
against older tag reads are covered by the pipeline model. The flush walk,
which meets no request and no buffer, is one step, and ``rst_n`` resets every
register at once, which the RTL matches because the response and wake-up
registers take both the pin and the internal reset. Ids beyond the two
followed ones issue hits only, so they never wait and never take an entry. A
third followed id makes the model too large for the five-minute limit: an
earlier version with three had 4.9 million states explored and 2.4 million
queued after ten minutes on one thread.

============= ============================================= ============ =========
model         size                                          states       time
============= ============================================= ============ =========
protocol      2 requests, 2 ways, 3 lines, 2 + 2 buffers    1,013,759    82 s
pipeline      2 colors, 1 way, 3 lines, 2 + 2 buffers       1,290,466    54 s
replay        2 ids, 2 colors, 1 way, 2 lines, 2 words,     1,819,606    81 s
              2 + 1 buffers, 2 entries
replay        the same with 1 entry                         1,599,580    75 s
============= ============================================= ============ =========

Each fix of the plan and each rule added below is a constant in the model.
With every one of them the models pass. With one turned off they fail as the
table shows, and each counterexample is a case in tests/cases/. With four
threads the search order varies, so a rerun can report another counterexample
for the same fix. The deadlock and liveness checks were each seen to fail once
on a broken copy that ``make model-faults`` does not repeat: an L2 that never
answers while the cache drains, and wake-ups that release no request. In the
replay model the drain, word, current-data and store checks were seen to
fail in the same way, on an L2 that sends no beat while the cache drains, on
entries that take a beat of either half, on an LSU that waits for the
forwarded response of every load with an entry while entries outlive the
wake-up, and on fill wake-ups that can come later than three edges after the
line write.

=================================== ================================================================ =================================
fix turned off                      counterexample                                                   case
=================================== ================================================================ =================================
wake-up after the last WAIT         a second load matches the fill buffer, the fill completes and    wake_before_wait.case
response                            the wake-up is sent before that load's WAIT response
miss to a victim buffer's line is   a miss takes a fill buffer for a line still being evicted, and   miss_to_evicted_line.case
replayed on it                      two copies exist
eviction read waits for stores in   a store hits a paired victim, the eviction reads the old data,   store_around_eviction.case
A or B                              and the store's tag write brings the tag back without its
                                    reverse-index entry
move evicts way *k*                 a move overwrites the line in way *k* of its new set             move_into_dirty_way.case
held targets                        two misses to one set from different physical sets fill one      two_misses_one_way.case
                                    way
same-set stall and reverse-index    two misses to one physical set through two colors in             same_set_miss.case
holds                               consecutive cycles both write one reverse-index entry
reverse-index holds                 the same, two cycles apart, outside the one-cycle loop           reverse_entry_hold.case
victim and move-source holds        a line is the paired victim of one miss and the main victim of   victim_chosen_twice.case
                                    the next and is evicted twice
tag cleared at the way choice       a store that hit a clean victim writes its dirty bit as a whole  store_around_paired_clear.case
instead of with the eviction read   tag word after the clear and brings the tag back
older tag read refused              a miss decided on a tag read older than another fill's line      stale_tag_view.case
                                    write overwrites that line
line write waits for loads in A     a load held in A by bank traffic reads its way after the line    load_held_across_refill.case
or B                                was evicted and refilled
entries dropped at the wake-up      two loads wait on one fill while hits take every response        forward_at_wakeup.case
                                    cycle, and the second ready word is forwarded after the
                                    wake-up to a load that the wake-up has released
no forwarded response in the        the same, with the second word forwarded in the cycle of the     forward_at_wakeup.case
wake-up cycle                       wake-up
entries only for a WAIT on a fill   a load waiting on victim buffer 8 takes an entry of fill buffer  wait_on_victim_buffer.case
buffer                              0, whose beats bring another line
=================================== ================================================================ =================================

Turning the same-set stall off alone does not fail: with the reverse-index
holds a following miss to the same physical set is refused anyway. The stall
stays, because the requirements ask for it and because it decides the refusal
in the loop cycle, and the model shows that the holds and not the stall carry
correctness. The plan's own rules, without the holds on victims, move sources
and reverse-index entries, the refusal of older tag reads and the line
write's wait for loads, fail as in victim_chosen_twice.case.

The writer of the models had to decide these points. The RTL reaches the
same behaviour by its own means. For the fourth, the arbiter grants an
eviction read or a line write only while ``lsu_req_ready`` is low and no
request is in A or the delay stage, so a load that hit is answered at least
two cycles before its way is written. load_held_across_refill.case comes as
close as that rule allows: a load held in the delay stage by a store's bank
write is answered with the old line's data after the eviction read.

* The plan clears victims' tags "as soon as the way is chosen" for one fault
  and invalidates the tag "in the same cycle as the eviction read" for another.
  The first loses stores (store_around_paired_clear.case), so only the
  reverse-index entry is cleared at the choice, and the tag is invalidated
  with the eviction read.
* The plan holds only the ways that pending fills and moves write. The models
  also hold move sources, victim locations and the reverse-index entries of
  fills and victims.
* A miss must not be decided on a tag read older than a line-buffer operation
  on its set. The model refuses it. The RTL keeps every location held for three
  cycles after its last operation, which has the same effect.
* A line write waits while a load that hit that location is in A or B, since
  the plan's wait covered stores only.
* The dirty bit of a victim is not taken from the miss's tag read, which can
  be older than a store, but from a tag read of its own.
* A miss that cannot start is answered RETRY rather than held in the
  pipeline, which keeps the models' stages free of miss stalls.

For the replay model the writer decided these points.

* The first version followed three ids and had no other traffic. It passed
  with 5.0 million states even with the wake-up's cycle open to forwarded
  responses, because with two loads waiting the one id left could not keep F
  busy, so every ready word found a free cycle long before the wake-up. Hits
  of other ids were added, and that fault is then found after about 0.1
  million states.
* That version also took an entry for a load decided while the beat register
  held its own half, and the entry waited for a beat that had passed until the
  wake-up dropped it. The RTL now takes no entry for such a load, and the
  model follows it (entry_after_first_beat.case). The model passes with and
  without this rule and also with entries taken on alias moves and after a
  beat, because the wake-up drops every entry of its buffer. These
  conditions keep entries free for loads that can use them, and only the
  restriction to fill buffers is needed for correctness.
* The model counts cycles as the RTL does between the line write, the
  wake-up and the first request that reads the new tag, so a store to the
  line merges in the cycle of the wake-up at the earliest and is answered
  DONE one edge after it. The store check holds with that margin and
  would fail if a store merged one cycle earlier.

Departures from the plan
------------------------

The plan, the first version of this specification that the design review
examined, differs from it in these points.

====================================== =================================================================
plan                                   decision
====================================== =================================================================
data macros mirrored about the x axis  facing pairs in MY and R0; pins face east or west
same-set stall of a following miss     the following miss is refused with RETRY in the same cycle, which
                                       case 5 of the outcomes allows
way choice inside the alias loop       holds prepared from registers in B, the reverse-index data only
                                       selects among them
victims' tags cleared at the choice    reverse-index entries at the choice, tags with the eviction read
ways held by pending fills and moves   also move sources, victim locations and reverse-index entries,
                                       held until three cycles after their last operation
eviction or move read waits for        also a line write waits for loads in A or B that hit its location
stores in A or B
straps below metal 8 only where needed metals 5 to 7 strapped over the core, for the IR-drop limit
``rst_n`` to every register            the rest resets one cycle later from one register, and the port
                                       registers and ``init_busy`` take both the pin and that register
====================================== =================================================================
