Wulfenite-L1D interface
=======================

The block ``wulfenite_l1d`` is the level-one data cache of one core. It
serves loads and committed stores from the load-store unit (LSU), takes the
physical page of each request from the data TLB one cycle later, and fetches
and writes back 64-byte lines over three valid/ready channels to the private
L2. An AXI4-Lite slave on the divided clock holds the way-disable mask, the
flush command and the event counters.

A transfer on a valid/ready channel completes at a rising edge of its clock
at which both valid and ready are high. Every ready is driven from a
register and never depends on a valid or payload input in the same cycle.
A sender may change or withdraw an unaccepted request on the LSU channel.
On the L2 and AXI4-Lite channels valid and payload are held until accepted,
as AXI requires.

Parameters
----------

================= ======= =====================================================
name              default meaning
================= ======= =====================================================
``LINE_BUFFERS``  4       fill buffers and victim buffers, each; 2 to 6
``EARLY_RESTART`` 0       1 in the restart revision: a load miss can be answered
                          with the critical word of its fill
================= ======= =====================================================

The default of ``EARLY_RESTART`` is the value of the macro
``L1D_EARLY_RESTART``, and 0 where the macro is not defined. The restart
revision is built with the macro defined as 1, because the flow and the
testbench set no parameters.

Clocks and resets
-----------------

=============== ====== ==== ==========================================================
port            dir    bits function
=============== ====== ==== ==========================================================
``clk``         in     1    core clock, 900 MHz, or 1 GHz in the production
                            revision's faster grade
``rst_n``       in     1    synchronous reset of the ``clk`` domain, active low
``clk_axi_en``  in     1    high in each ``clk`` cycle that ends on a rising edge of
                            the divided AXI4-Lite clock
``axi_aresetn`` in     1    synchronous reset of the ``clk_axi`` domain, active low,
                            sampled on ``clk_axi``
=============== ====== ==== ==========================================================

``clk_axi`` is ``clk`` gated by ``clk_axi_en`` inside the block, so each of
its rising edges coincides with a rising edge of ``clk``. The AXI4-Lite
master is clocked by the same divided clock and samples and drives the
``axi_`` ports at those edges. The SoC drives ``clk_axi_en`` high in every
second cycle, and never in two cycles running: every ``clk_axi`` path and
AXI4-Lite port budget is timed over two ``clk`` cycles, and no other
pattern is timed. In simulation the block checks the rule: an assertion of
the top level (``axi_enable_alternates``) fails at each rising edge of
``clk`` that ends a second cycle running with ``clk_axi_en`` high while
``rst_n`` is high. Synthesis does not read it, so the netlists are the same
with it and without it.

Load-store unit
---------------

===================== ==== ==== ====================================================
port                  dir  bits function
===================== ==== ==== ====================================================
``lsu_req_valid``     in   1    a request is offered
``lsu_req_ready``     out  1    the cache accepts a request at this edge
``lsu_req_store``     in   1    1 for a store, 0 for a load
``lsu_req_vaddr``     in   14   virtual address bits 13:0
``lsu_req_size``      in   2    access of 1, 2, 4 or 8 bytes (0 to 3)
``lsu_req_signed``    in   1    sign-extend the loaded value; ignored for stores
``lsu_req_wdata``     in   64   store data, in the low-order bytes
``lsu_req_id``        in   4    tag returned with the response
``lsu_resp_valid``    out  1    one response, for one cycle
``lsu_resp_id``       out  4    tag of the request answered
``lsu_resp_status``   out  2    outcome, below
``lsu_resp_buffer``   out  4    line buffer to wait for, with status WAIT
``lsu_resp_forward``  out  1    the response is an early-restart answer to a load
                                answered WAIT before; always 0 in the base revision
``lsu_resp_data``     out  64   load data, right-aligned and extended to 64 bits
``lsu_wake_valid``    out  1    a line buffer's wake-up, for one cycle
``lsu_wake_buffer``   out  4    the buffer woken
===================== ==== ==== ====================================================

Data is little endian: the byte at the lowest address is in bits 7:0 of
``lsu_req_wdata`` and ``lsu_resp_data``.

An access must be naturally aligned to its size. Bits 11:0 of the virtual
address are also bits 11:0 of the physical address. Bits 13:12 are the
request's page color and, with bits 11:6, select one of 256 sets.

Every accepted request is answered exactly once. Responses come in the
order in which the requests were accepted. In the restart revision a load
answered WAIT can also receive one forwarded response, which falls outside
this order (section Early restart). A load or store accepted at edge
*t* whose line hits, with no conflict or stall in between, is answered in
the cycle after edge *t* + 3, so the load's data is used in the fifth cycle
counting the request cycle. While ``lsu_resp_valid`` is low, every
``lsu_resp_`` field is zero. ``lsu_resp_buffer`` is zero unless the status is
WAIT, and ``lsu_resp_data`` is zero unless a load is answered DONE.

======= ====== =================================================================
status  name   meaning
======= ====== =================================================================
0       DONE   a load returns its data; a store has been written into the cache
1       WAIT   nothing was done; issue the request again after the wake-up of
               ``lsu_resp_buffer``
2       RETRY  nothing was done; the request may be issued again at any time
3       FAULT  nothing was done; the TLB reported a fault, or the access is
               misaligned
======= ====== =================================================================

Outcomes, in order of precedence:

1. A misaligned access, or one whose ``tlb_fault`` is high, is answered FAULT.
2. A request whose ``tlb_hit`` is low is answered RETRY.
3. A hit in an enabled way is answered DONE. A store merges its bytes into
   the line and marks it dirty.
4. A miss whose line is held by a fill buffer or a victim buffer is answered
   WAIT on that buffer.
5. A miss that cannot start now (no free fill buffer, no way that can be
   chosen, or a hazard with a miss already in progress) is answered RETRY.
   The one-cycle alias loop refuses a miss in this way when it follows a
   miss to the same physical set, or to the reverse-index set of a line of
   that miss's main set, in the next cycle.
6. Any other miss allocates a fill buffer and is answered WAIT on that
   buffer. When the reverse index finds the line cached under another color,
   the line is moved inside the cache and no miss request is sent to L2.
   Otherwise a miss request is sent.

A request answered FAULT, RETRY or WAIT changes no cache state other than
the miss that case 6 starts: no line buffer, reverse-index entry, LRU state
or line is changed by a faulting or untranslated request.

Fill buffers are numbered 0 to ``LINE_BUFFERS`` - 1, and victim buffers 8 to
8 + ``LINE_BUFFERS`` - 1. A fill buffer is woken once its line is written
into the cache. A victim buffer is woken once its last eviction beat is
accepted by L2, or, for a clean victim, which has no eviction, once its line
is invalidated. Wake-ups are sent only for buffers on which a WAIT was
answered. Every WAIT response on a buffer is followed by a wake-up of
that buffer in the same cycle or later, and a wake-up is never sent before
the WAIT response of any request that it serves. One wake-up can serve
several requests. A request issued again after its wake-up can miss again,
because the line may have been evicted in between.

Early restart
-------------

In the restart revision (``INFO`` bit 8 reads 1) a load answered WAIT on a
fill buffer can be answered a second time, as soon as the fill beat that
holds its bytes arrives and before the line is written and the buffer
woken. This forwarded response has ``lsu_resp_forward`` set, status DONE,
the load's ``lsu_resp_id``, ``lsu_resp_buffer`` zero and the load's data,
aligned and extended as for a hit. A load that receives it is complete.
Stores never receive one. In the base revision ``lsu_resp_forward`` is
always 0 and the LSU may ignore it. The pin is present in both revisions so
that both use one pin placement.

The cache holds up to four loads that wait for their word, in four
pending-load entries numbered 0 to 3. Let *w* be the edge that registers a
load's WAIT response on fill buffer *n*. The load takes the lowest-numbered
free entry when all of these hold, and otherwise takes none:

* buffer *n* fetches its line from L2 (a miss request is sent for it) and
  is not an alias move, whether the load allocated the buffer or found it
  already allocated,
* no beat of that fill was accepted at edge *w* - 2 or earlier, and a beat
  of it accepted at edge *w* - 1 carries the other half (``l2_fill_half``
  differs from the load's address bit 5),
* an entry is free in the cycle that ends at edge *w*, that is, it was
  freed at edge *w* - 1 or earlier.

An entry is freed at the edge that registers its forwarded response, or, if
none was registered, at the edge that registers the wake-up of its buffer.

Let *b* be the edge at which L2's beat of buffer *n* with the half that
holds the load's word is accepted. The load's forwarded response is
registered at the first edge from *b* + 2 on at which the cache registers
neither an in-order response nor the forwarded response of a
lower-numbered entry. In-order responses always go first, so a forwarded
response takes a cycle in which no request is answered. The wake-up of
buffer *n* frees the entry, and if it is registered at or before that
edge, the load receives no forwarded response. A forwarded response is
therefore always seen at least one cycle before the wake-up of its
buffer. A load accepted at edge *t* and
forwarded at edge *b* + 2 has its data used in cycle *b* - *t* + 4,
counting the request cycle as 1.

The LSU keeps the ``lsu_req_id`` of a load answered WAIT for that load alone
from the load's acceptance until its forwarded response or the wake-up of its
buffer, whichever is seen first. After a forwarded response the id may be
used for a new request from the cycle in which the response is seen. The wake-up of the
buffer that follows does not concern that load. The LSU does not issue it
again, while the wake-up still releases every other request waiting on the
buffer. A load that sees the wake-up without a forwarded response is issued
again, as in the base revision, and no forwarded response comes for it
later.

The table below gives the outcome wherever a waiting load meets another
request or event. Edges *w* and *b* are as above.

============================================ =====================================================
case                                         outcome
============================================ =====================================================
the beat with the load's half accepted at    no entry, and the load is woken and issued again
*w* - 1, in the cycle of the load's decision
the first beat, of the other half, accepted  an entry, forwarded from the second beat
at *w* - 1
a beat of the fill accepted at *w* - 2 or    no entry, even when the load's half is still to come
earlier
the load's half accepted at *w* or later     an entry, forwarded from *b* + 2 on
all four entries taken in the cycle that     no entry, and the load is woken as in the base
ends at *w*
two or more loads on one fill, to one word   each takes an entry of its own and gets its own
or to different words                        forwarded response
one beat holds the words of several loads    all words ready at *b* + 1, then one forwarded
                                             response a cycle, lowest entry first
words of different fills ready together      one forwarded response a cycle, lowest entry first.
                                             The LSU cannot see entries, so for it the order of
                                             forwarded responses is free
forwarded response and in-order response     the in-order response first, the forwarded one waits
ready together
forwarded response and the wake-up of the    the wake-up wins and the load gets no forwarded
same buffer due at one edge                  response
forwarded response and the wake-up of        both registered at that edge
another buffer, victim buffer 8 + *n* among
them
fill beat and wake-up                        never of one buffer: the wake-up is registered at
                                             least six edges after the second beat is accepted.
                                             Of different buffers, both take effect
store to the load's word or line, before or  the store is answered WAIT on buffer *n* or RETRY
after the beat, before or after the          until the line is written, and no store to the line
forwarded response                           is answered DONE before the wake-up of buffer *n*.
                                             The forwarded word is the line as L2 sent it, and
                                             any store issued after the load changes the line
                                             only after the forwarded response
store to the same bytes answered WAIT before the forwarded word does not contain it, as for any
the load                                     load after a store that was not answered DONE
flush or ``WAY_DISABLE`` write               the walk starts when every line buffer is empty, so
                                             every entry has been forwarded or freed by then.
                                             While the LSU is held off and the pipeline is
                                             empty, ready words leave one a cycle
alias move of the load's line                a load answered WAIT on a move takes no entry. A line
                                             being filled is not moved before its wake-up, since a
                                             miss to it through another color waits on the same
                                             fill buffer and can take an entry itself
eviction of the load's line                  the line cannot be chosen as a victim before the
                                             wake-up of its fill. A load answered WAIT on a victim
                                             buffer takes no entry
``rst_n`` alone                              no forwarded response is registered from the first
                                             edge that samples ``rst_n`` low, and every entry is
                                             free after the reset
``axi_aresetn`` alone                        no effect on the entries, and forwarded responses go
                                             on
============================================ =====================================================

Data TLB
--------

============== ==== ==== ===========================================================
port           dir  bits function
============== ==== ==== ===========================================================
``tlb_ppn``    in   32   physical address bits 43:12 of the request accepted at the
                         previous edge
``tlb_hit``    in   1    the translation is valid
``tlb_fault``  in   1    the access faults
============== ==== ==== ===========================================================

The TLB ports are read only in the cycle after a request is accepted and are
ignored otherwise.

L2 channels
-----------

=================== ==== ==== ======================================================
port                dir  bits function
=================== ==== ==== ======================================================
``l2_miss_valid``   out  1    a miss request
``l2_miss_ready``   in   1    L2 accepts it
``l2_miss_addr``    out  38   line address, physical address bits 43:6
``l2_miss_half``    out  1    the half that holds the requested word (bit 5)
``l2_miss_buffer``  out  3    fill buffer that receives the line
``l2_fill_valid``   in   1    a fill beat
``l2_fill_ready``   out  1    the cache accepts it
``l2_fill_buffer``  in   3    fill buffer of the beat
``l2_fill_half``    in   1    which 32-byte half the beat carries
``l2_fill_data``    in   256  32 bytes, byte 0 in bits 7:0
``l2_evict_valid``  out  1    an eviction beat of a dirty line
``l2_evict_ready``  in   1    L2 accepts it
``l2_evict_addr``   out  38   line address, physical address bits 43:6
``l2_evict_half``   out  1    0 for bytes 0 to 31, 1 for bytes 32 to 63
``l2_evict_data``   out  256  32 bytes, byte 0 in bits 7:0
=================== ==== ==== ======================================================

The payload of each ``l2_`` output channel, and ``lsu_wake_buffer``, are
defined only while their valid is high. ``l2_miss_buffer`` and
``l2_fill_buffer`` carry fill-buffer numbers only, so they have three bits,
where the LSU's buffer numbers have four.

Each miss request is answered by exactly two fill beats for its buffer, the
half named by ``l2_miss_half`` first. The two beats of one fill are sent one
after the other, with no beat of another fill between them, though idle
cycles may separate them, and fills of
different buffers may come in any order. An eviction is two beats, half 0
then half 1, with no other eviction between them. Only dirty lines are
written back. The last beat of a dirty line's eviction is accepted before
any miss request for that line is made valid, so L2 can serve each miss from
its own copy.

AXI4-Lite registers
-------------------

The slave has 32-bit data and an 8-bit byte address. Address bits 1:0 are
ignored. A write needs ``axi_awvalid`` and ``axi_wvalid`` together, and
``axi_awready`` and ``axi_wready`` rise together. The slave takes one write
and one read at a time: it accepts the next write only after the previous
write response has been accepted, and likewise for reads. A byte whose
``axi_wstrb`` bit is low is not written. Unmapped addresses and writes to read-only registers are answered
SLVERR (2), reads of unmapped addresses return zero.

======= =================== ====== ================================================
address name                access contents
======= =================== ====== ================================================
0x00    ``INFO``            RO     bits 3:0 ``LINE_BUFFERS``, bit 8
                                   ``EARLY_RESTART``
0x04    ``WAY_DISABLE``     RW     bits 3:0, a 1 disables that way, reset 0
0x08    ``FLUSH``           RW     write bit 0 = 1 to start a flush, reads bit 0
                                   flush busy (from the accepted write until the
                                   flush ends), bit 1 initialization sweep busy
0x10    ``ALIAS_MOVES``     RO     lines moved from an alias set
0x14    ``PAIRED_EVICTS``   RO     lines evicted to free a reverse-index entry
0x18    ``SAME_SET_STALLS`` RO     misses refused by the one-cycle alias loop
======= =================== ====== ================================================

The counters are 32 bits wide, wrap, count every event (one per ``clk``
cycle at most), and clear on ``rst_n``. A read returns the count of the
events before the ``clk_axi`` edge that accepts it. A move is counted at the
edge at which its line write is granted, one edge before the write, a paired
eviction at the edge at which its victim's data read is granted, and an
alias-loop refusal at the edge that ends the refused miss's B cycle, one edge
before its RETRY is registered.

A write to ``WAY_DISABLE`` holds the LSU off, writes back and invalidates the
lines of the ways being disabled, and then applies the new mask. Its write
response is sent once the mask applies, and reads return the mask in force.
A disabled way never hits and is never chosen for a fill. A mask of 1111 is
refused with SLVERR and changes nothing.

A flush holds ``lsu_req_ready`` low, waits until every line buffer is empty,
writes back every dirty line, invalidates every line, and ends once the last
eviction is accepted. Its write response is sent when the flush is accepted,
not when it ends. A flush started while one is running joins it.

Where requests meet
-------------------

============================================ ====================================
case                                         outcome
============================================ ====================================
load after a store to the same bytes         the load returns the store's data
                                             when the store was answered DONE
two misses to one line                       both wait on one fill buffer, except
                                             one in the cycle right after the
                                             first, which the alias loop refuses
miss to a line being evicted                 WAIT on the victim buffer
miss in the cycle after a miss to the same   stalled or RETRY
physical set
store to a line being moved or evicted       its data is in the moved or evicted
                                             line, or the store is not DONE
fill beats of different buffers              any order; no beat of another fill
                                             comes between a fill's two beats
eviction and a miss to the same line         the eviction completes first
AXI read and write of one register together  the read returns the old value
``WAY_DISABLE`` write during a flush         ways enabled apply at once; ways
                                             disabled apply after the flush and
                                             their walk. The write is answered
                                             once all its ways apply
``FLUSH`` write during a flush               joins the running flush
``FLUSH`` write during a way-disable walk    performed after the walk
``axi_aresetn`` after a ``WAY_DISABLE``      the mask reads 0000 at once, and the
write, before or during its walk             walk of the ways written still runs
                                             to its end with the LSU held off
counter event and counter read together      the read returns the count before
                                             the event
============================================ ====================================

Resets
------

From the first ``clk`` edge that samples ``rst_n`` low, ``lsu_req_ready``,
``l2_fill_ready``, ``lsu_resp_valid``, ``lsu_wake_valid``, ``l2_miss_valid``
and ``l2_evict_valid`` are low, up to and including the edge after the last
edge that samples ``rst_n`` low, and a transfer that completes at that first
edge is abandoned by both sides. ``rst_n`` needs no least length, because a
reset of one edge resets the whole ``clk`` domain. The LSU and L2 peers are
reset with ``rst_n``, and no response, wake-up, fill, miss request or eviction
of before the reset is continued by either side.
After ``rst_n`` rises the cache clears the valid bits of all 256 tag and
reverse-index sets, which takes 256 cycles, and holds
``lsu_req_ready`` low until the sweep ends. ``FLUSH`` reads bit 1 set from
the first edge of the reset until the sweep ends, and ``WAY_DISABLE`` reads
0000 meanwhile, since no mask is in force, and the mask last written applies
again when the sweep ends. The counters read zero. The
AXI4-Lite slave keeps working. A
``WAY_DISABLE`` write accepted during the reset or the sweep applies when the
sweep ends, and its response is sent then. A ``FLUSH`` write then has no
effect, since the cache is empty. A flush that has not ended when ``rst_n``
falls is abandoned with the lines it would have written back, and does not
resume after the sweep.

From the first ``clk_axi`` edge that samples ``axi_aresetn`` low,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low, and a transfer at that edge is abandoned. The
way-disable mask returns to 0000 and applies at once, because enabling ways
needs no flush, and ``WAY_DISABLE`` reads 0000 from then on. A flush in
progress goes on and ends as usual. A ``WAY_DISABLE`` write whose walk is in
progress, or still waits for every line buffer to empty, is not withdrawn. Its
walk runs to its last set once the buffers are empty, writing back and
invalidating the lines of the ways that the write disabled, and
``lsu_req_ready`` stays low until the walk ends. The write's response is
abandoned with the reset. Otherwise the cache keeps serving the LSU and L2
throughout.

The flush command crosses to ``clk`` as a level. The slave raises it on the
accepted ``FLUSH`` write and lowers it once the ``clk`` logic shows the flush
or the sweep as busy, and each reset returns it to 0. A reset of either
domain alone, after any number of flushes, therefore starts no flush.

Test ports
----------

=============== ==== ==== ===================================================
port            dir  bits function
=============== ==== ==== ===================================================
``scan_en``     in   1    scan shift enable; 0 in functional operation
``scan_in``     in   8    eight chain inputs
``scan_out``    out  8    eight chain outputs; 0 until the chains are stitched
=============== ==== ==== ===================================================
