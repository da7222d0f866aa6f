Wulfenite-L1D design review
===========================

The plan was reviewed from the requirements and the plan alone, before any
design work, by reviewers who had no part in it. Each finding was worked
through as a concrete case and checked against the plan and the platform
files, and the plan was then fixed. Rows O1 to B4 are that review, in three
parts: ordinary operation, limits, errors and mode changes, and the budgets.
Rows M1 to M10 are faults found later, by the protocol models, by layout
runs and in writing the specification, which changed the architecture in the
same way. Rows H1 to H5 come from a second review of the plan against the
requirements, which worked its hazards through by reading. Each of them held
for the plan. Each was then written as a directed test and run on the design,
and only H4 needed a change of the design. *Covered by* names the testbench run, the directed case in
tests/cases/, the model or the layout run that shows the fix holds. Rows R1
to R11 come from the review of the restart revision, rows R12 to R21
from the review of the spare cells and metal-only changes, rows F1 to F6
from the review of the plan of the 1 GHz grade, and rows K1 to K5 from the
review of the plan of the compact derivative.

==== ============================================== ======== ========================================== ========================================
id   failing case                                   severity fix, or reason for none                    covered by
==== ============================================== ======== ========================================== ========================================
O1   Stores to banks 0, 1, 2, 3 in turn: with one   serious  Grants for each resource (tag macros, each workload run: ``throughput_pct`` 100 on
     grant a cycle, each merge write and the next            data bank, reverse index). The dirty bit   hits without bank conflict, and the
     request's read need the same cycle, so stores           stays in the tag macro and counts as a tag throughput of stores to clean lines (50)
     run at 50%. A store to a clean line also                conflict, and a line filled for a store is
     rewrites its tag, which the next request                written dirty.
     reads.
O2   A load matches fill buffer 0 in the cycle that serious  A wake-up is sent no earlier than the      hazards run (loads and stores around a
     buffer's line is written. The wake-up leaves            response of the last request answered WAIT fill); protocol model;
     before the load's WAIT response, and the core           on the buffer, and the buffer is freed     wake_before_wait.case
     waits for ever.                                         only after it.
O3   A store hits a line in the cycle after an      serious  The old tag is invalidated in the cycle of hazards run (store around a move read);
     alias move or eviction has read it. Its merge           the move or eviction read, and the read    pipeline model;
     lands in the old location, is lost, or brings           waits while a store to that set and way is store_around_eviction.case
     the old tag back so that two copies exist.              in A or B.
O4   An alias move writes way *k* of the new set    serious  Way *k* of the new set is the move's       hazards run (move into a dirty way),
     without evicting its line. Dirty data are lost          victim. Ways held by pending fills and     hazards run (held ways); pipeline model;
     and two reverse-index entries describe one              moves are excluded from other way choices. move_into_dirty_way.case,
     way.                                                                                               two_misses_one_way.case
O5   Miss M1 chooses victim V, whose reverse-index  serious  Victims' reverse-index entries are cleared hazards run (miss to the victim one
     entry lies in another physical set. Miss M2 to          when the way is chosen, and the same-set   cycle later), registers run (same-set
     V in the next cycle reads that entry and moves          test also covers the physical sets of the  refusals); pipeline model;
     V while M1 evicts it.                                   lines of the miss's main set.              same_set_miss.case
L1   An event counter on ``clk_axi`` samples a      serious  Counters and flush status on ``clk``.      registers run (back-to-back alias moves
     one-cycle ``clk`` pulse only on every second            ``clk`` signals read by ``clk_axi`` logic  against the counter), flush run (one
     edge, so back-to-back alias moves count once,           are held until ``clk_axi_en``, and         command, one flush)
     and flush commands are seen twice.                      ``clk_axi`` commands are levels or toggles
                                                             detected once.
L2   A TLB miss or fault still allocates a buffer   serious  ``tlb_`` carries hit and fault. An         tlb run
     and fetches the line from L2.                           unqualified request is answered RETRY or
                                                             FAULT and changes no state.
L3   A flush walk passes a set. An alias move or a  serious  A flush holds the LSU off, starts with     flush run
     fill then puts a dirty line into it, and the            every buffer empty and ends after the last
     flush reports done with dirty data left.                eviction is accepted.
L4   All four ways disabled: every miss waits for a serious  Mask 1111 refused with SLVERR. A mask      waydisable run
     way that never comes. A way disabled while it           change flushes the ways being disabled
     holds a dirty line hides that line.                     first, with the LSU held off.
L5   A ready cannot fall in the first cycle of a    serious  The port peers are reset with their        resets run: each reset alone in
     reset (1,111 - 555 - 722 - 33 = -199 ps), and           domain's reset. A transfer on the first    mid-traffic with the peers reset alike,
     after a core reset a stale fill with a reused           reset edge is abandoned by both sides, and and an access in the first cycle after
     identifier is written as a new miss.                    readies are low from that edge.            each reset
L6   The pin placer orders pins by the placed       minor    Every pin at a fixed position from one pin the base's pins: the floorplan check on
     cells, so the restart revision's pins would             table, for both revisions.                 the routed base, 925 pins on their edge,
     move.                                                                                              layer and position from the pin table
                                                                                                        from run S3 on (924 in E4, before
                                                                                                        ``lsu_resp_forward`` was added). The
                                                                                                        restart revision's ``[frozen]`` pins,
                                                                                                        pin order and outline: restart layout,
                                                                                                        run S7 and later
B1   LSU request to the farthest data macro's       serious  Only the four tag macros and the index     layout run P2 (placed); the whole
     enable: with driver, clock derates and the              registers are on the request path. The     sign-off run on the routed base (setup
     SRAM clock offset counted, slack is -48 to +65          data macros are addressed in A from        met at SS in every mode, with scan
     ps before any arbitration logic.                        registers.                                 flops, clock gates, OCV and uncertainty)
B2   TLB page to a registered way select 271 um     serious  The hit is registered beside the           layout run P2; the whole sign-off run on
     away: slack -81 to +53 ps.                              comparator, and the way select uses it in  the routed base
                                                             B.
B3   Hold padding on 2,320 SRAM write-data pins     minor    Planned in the instance count and channel  layout runs P2 (9,400 hold buffers with
     (about 26 ps each at FF) is not planned: 4,600          area. The data macros are clocked up to 30 the macros late on the register tree),
     to 7,000 buffers.                                       ps early, on a branch of their own.        C2 and E4 (813 hold cells on the routed
                                                                                                        base with the early branch, 41,568
                                                                                                        instances)
B4   With the macros counted, 8% more instances     minor    Utilization is cells, taps and macros over the project's utilization script: routed
     raise utilization by about one point, not to            the core. The restart revision is expected base E4 at 51.03%; restart not yet
     55%.                                                    near 52%.                                  covered
M1   The plan mirrors the data macros about the x   serious  Facing pairs in MY and R0 about a channel. the floorplan check in CI (macro
     axis so that their address, enable and clock            Pins face east or west, and read data lies orientation); layout runs P1 and P2
     pins face south. Every pin of both macros lies          at the south end of each channel.
     on its west edge, so mirroring about x keeps
     all pin edges west and no two macros share a
     channel.
M2   A miss reads the reverse index two to four     serious  A pending fill or move holds the           pipeline model; reverse_entry_hold.case,
     cycles after a miss to the same physical set            reverse-index entry it writes, and a way   played by the cases run
     from another color, outside the one-cycle loop          choice that needs a held entry is refused.
     and before the first one's entry is written.
     Both take the same entry, and the first line
     stays cached with no entry, so a later alias
     of it is missed.
M3   A dirty line is the paired victim of one miss  serious  Victim locations and move sources are held pipeline model;
     and, in the next cycle, the main-set victim of          until their operation is done. The plan's  victim_chosen_twice.case, played by the
     a miss from another physical set, whose tag             rules alone fail here.                     cases run
     read still shows it. It is evicted twice, or
     moved while it is evicted.
M4   The plan clears a victim's tag when its way is serious  Only the reverse-index entry is cleared at hazards run (store to a clean line
     chosen. A store that hit the clean victim just          the choice. The tag is read for its dirty  around its eviction), hazards run (store
     before writes its dirty bit as a whole tag              bit and invalidated with the eviction      racing an eviction); pipeline model;
     word after the clear, and the tag comes back            read.                                      store_around_paired_clear.case
     without its reverse-index entry.
M5   A miss is decided on its tag read from R,      serious  A location stays held until three cycles   pipeline model; stale_tag_view.case,
     which is older than a line write by another             after its last line-buffer operation, so a played by the cases run
     fill to its set. It takes the way as empty,             miss decided on an older tag read finds it
     and its fill overwrites the line there.                 held and is answered RETRY.
M6   A load hits a line and is held in A by bank    serious  A line write waits while a load that hit   pipeline model;
     traffic while that line is evicted and its way          that set and way is in A or B.             load_held_across_refill.case, played by
     refilled. It returns the new line's data.                                                          the cases run
M7   A victim's dirty bit taken from the miss's own serious  Each victim's tag is read again before its hazards run (store racing an eviction),
     tag read misses a store that hit the line               invalidation. The pipeline model writes    hazards run
     since, so the store is not written back.                every victim back and does not show this
                                                             case.
M8   The way choice inside the one-cycle alias loop serious  Holds and grants are prepared from         layout runs P1 and P2 (-101 ps, then +75
     misses the loop by 101 ps at placement, on 51           registers in B, and the reverse-index data ps on the loop)
     endpoints that all start at the reverse-index           only selects among them. Victim
     macros.                                                 bookkeeping moves to the next cycle.
M9   Power straps below metal 8 only where rails    serious  Metals 5 to 7 strapped over the whole      the flow's drop analysis after the tree
     and macro pins need them give 6.6% static drop          core.                                      (1.5% VDD, 1.9% VSS, estimate); the
     on VDD, over the 3% limit.                                                                         sign-off IR-drop check of the routed
                                                                                                        base (run S2: 2.12%, estimate)
M10  The port contract says that every allocating   minor    The contract says that a moved line sends  hazards run (a move sends no miss
     miss sends a miss request and that a victim             no miss request and that a clean victim's  request); every run checks that each
     buffer wakes after its last eviction beat. A            buffer wakes once the line is invalidated. WAIT is followed by its buffer's wake-up
     move sends none, and a clean victim has no                                                         and that a woken victim's line is gone
     beats.
H1   An alias move or a paired eviction takes a     serious  Every move source and victim has a tag     hazards run (dirty lines moved, and
     line from a set whose tags the miss never               read of its own before its data read, and  dirty paired victims, each written back
     read. The plan reads the line and invalidates           a store that hits it in between marks the  once with their data)
     its tag in one cycle of the single-ported tag           buffer dirty. A moved line carries the bit
     macro, so the dirty bit is never read, and a            into its new tag.
     dirty line is moved or dropped as clean.
H2   A move has no way choice: it writes way *k* of serious  A miss whose alias source or target        hazards run (a move refused while a
     the request's set. While a pending fill holds           location is held is answered RETRY. Once   parked fill holds its target, then
     that location, the plan lets the move land              the fill is written, the move takes its    evicting that fill's line)
     there, and the fill then overwrites the moved           line as the victim.
     line without an eviction.
H3   A store hits clean line X and the next         serious  As M4 and M7: the victim's dirty bit comes hazards run (a store one cycle ahead of
     request, one cycle behind, misses in the same           from its own tag read after the choice,    the miss that must evict its line, in
     set. Its tag copy shows X clean, and the way            never from the miss's copy.                every way)
     choice takes X because X costs one eviction
     and the other ways two, whatever the
     pseudo-LRU state. The store is dropped with
     the line.
H4   No port marks an early-restart response. The   serious  ``lsu_resp_forward`` in both revisions, 0  every bench run (flag 0 while INFO bit 8
     restart revision answers waiting loads among            in the base. The interface contract gives  reads 0); the restart checks are in the
     in-order responses, and a port added then               the forwarded response and the id rule.    test plan and have not run
     would move the pin placement of the first
     stepping.
H5   A ``clk_axi`` command sent as a toggle is      serious  Commands cross as levels, lowered once the resets run (each reset alone after one,
     decoded by comparing a register in each                 ``clk`` side shows busy and cleared by     two and three flushes)
     domain. A reset of one domain alone makes them          either reset. No toggle is used.
     differ, and a flush that nobody wrote starts.
==== ============================================== ======== ========================================== ========================================

Early restart
-------------

The restart revision was reviewed in the same way, from the requirements,
the plan, the specification, the interface, the constraints and the pin
table, without the RTL, the testbench or the models.
The cases worked through were the load-data and fill paths, the pending-load
entries at each reset alone, at a flush and at a way-disable walk, and
wherever a forwarded response meets a wake-up, a store, an alias move, an
eviction, a full table or the beats of one fill or of two. Most of it held.
Load data still leaves the block from its registers, with 356 ps to the pins
before the clock term, because the forwarded word joins the multiplexer ahead
of them. The fill input still ends at the beat register with 633 ps, because
the entries read the beat only from that register. The restart's register
paths fit in 1,078 ps at the synthesized delays with room for their wire, the
wake-up choice with the least (796 ps before 90 um of wire). No case gave a
load that follows the interface two DONE responses, none, or an id in use
twice. Every port of the restart is in the pin table, and the restart needs no
pin that the base lacks. Rows R1 to R11 are what did not hold or was left
unclear. Each was then settled against the RTL. None showed a fault of the
RTL, and the documents were corrected where they fell short. Rows R5 and R7
are answered by the restart's layout and the base's new sign-off, and rows
R1, R3 and R4 by directed tests that pass and fail on a copy of the RTL
broken in the way the row describes.

==== ============================================== ========= ============================================== ========================================== ==================
id   failing case                                   severity  fix, or reason for none                        covered by                                 status
==== ============================================== ========= ============================================== ========================================== ==================
R1   ``rst_n`` is low at one edge *r* only. The     serious   None needed in the RTL. The port registers,    resets run, test one_edge_reset            held, test added
     port registers are cleared at *r* from the               the response and load-data registers among
     pin, but the rest of the ``clk`` logic is                them, take the internal reset register as well
     cleared at *r* + 1 from the internal reset               as the pin, so they are held at *r* and
     register, so at *r* + 1 the port registers               *r* + 1 and load at *r* + 2 from logic reset
     load from logic that still holds its state               at *r* + 1. The specification and the
     from before the reset. A ready pending-load              interface now say so, and that a reset of one
     entry is then sent as a forwarded response to            edge is enough.
     an LSU that has been reset, and a waiting miss
     request raises ``l2_miss_valid`` at *r* + 1
     and drops it unaccepted at *r* + 2, or L2
     takes it for a buffer that is now free. The
     interface sets no least length of reset.
R2   The edges around a line write are given two    minor     The RTL keeps one convention. The macros take  hazards run (loads and stores to a line in fixed
     ways. The Pipeline section holds                         the line write at edge *w*, and                every cycle around its fill), and in every
     ``lsu_req_ready`` low in the cycle of a line             ``lsu_req_ready`` is low in the cycle that     restart run the check that no store to the
     write and the one before, the Early restart              ends at *w* and the one before. The next       line of a waiting load is answered DONE
     section in that cycle and the next, so that a            request is accepted at *w* + 1 at the          before its buffer's wake-up
     store reads the new tag two cycles after the             earliest, the fill buffer's wake-up is
     write. The wake-up is due "no earlier than the           registered at *w* + 3, and a store to the line
     cycle after edge *w* + 3" in Line buffers and            is answered DONE at *w* + 4 at the earliest.
     three cycles after the line write for                    Line buffers in the specification gives these
     ``fill_free``. The first store answered DONE             edges once, and Early restart uses them.
     on the line then comes one or two edges after
     the wake-up that drops the entries. Both
     readings are safe, but the testbench cannot
     take the edges from the documents.
R3   The interface gives an entry to a load         editorial None needed in the RTL. ``fill_first_beat`` is hazards run, test                          held, test added
     answered WAIT at *w* when the beat of the                set at the edge after a beat is accepted, from forward_around_first_beat
     other half was accepted at *w* - 1. The                  the beat register, so that load takes an
     specification takes a load whose buffer "has             entry, as the interface says. The Enter step
     received no beat" (``fill_first_beat``) and              now says so.
     whose own half is not in the beat register.
     The two agree only if ``fill_first_beat``
     falls one edge after the beat is accepted,
     from the beat register. If it falls at the
     acceptance, that load gets no entry.
R4   An entry keeps a 3-bit buffer number, and the  minor     None needed in the RTL. The drop compares all  hazards run, test victim_wake_beside_entry held, test added
     drop clears the entries of the buffer woken in           four bits of the wake-up's buffer number with
     the cycle. Victim buffer 8 + *n* shares bits             the entry's fill buffer, and only loads
     2:0 with fill buffer *n*, and the                        answered WAIT on a fill buffer take an entry,
     specification does not say that a victim                 so a victim buffer's wake-up neither drops nor
     buffer's wake-up leaves the entries alone. A             holds back an entry. The Drop step now says
     compare of bits 2:0 would drop or hold back              so.
     the entries of fill buffer *n* and break the
     interface's case of a forwarded response
     beside another buffer's wake-up.
R5   In the routed base the beat registers lie in   minor     None needed. The restart's global route left   restart layout L3, runs S7 and S9          held
     and below the data channels, 77 to 177 um up             one track of overflow on one gcell edge, as
     and 55 to 289 um across, and the entries are             the base's, and detailed routing no violation.
     planned at the south edge near 200 um across.            The forward leg has +449.1 ps of setup and
     All 256 beat bits then leave the lower ends of           +25.1 ps of hold slack.
     the channels, where the base already needed a
     soft blockage against routing overflow, and
     run up to 310 um south beside the 512
     read-data bits of the four bank groups. The
     specification gives the wire delay of this
     path but not its routing demand.
R6   A ``WAY_DISABLE`` write holds the LSU off and  minor     The RTL keeps the write. Once the line buffers resets run (an AXI reset in the middle of  fixed
     waits for every line buffer to empty before              are empty, its walk runs to the last set over  a walk). The reset while the write waits
     its walk, which lasts as long as L2 takes with           the ways that it disabled, with                for the line buffers rests on the RTL
     fills outstanding. The interface says what               ``lsu_req_ready`` low to the end, and the mask reading and has no test yet
     ``axi_aresetn`` alone does to a walk in                  reads 0000 from the reset on. The interface
     progress, which runs to its last set, but not            gives this in Resets and in its table of
     to a write still waiting for the buffers.                meeting requests, and the specification in its
     Whether ``lsu_req_ready`` returns at once with           walk.
     the mask 0000 or the walk still runs is not
     given.
R7   The base is signed off before the restart      minor     The base was synthesized and laid out again    base sign-off from the final RTL, run S8,  fixed
     lands, and both are built from one RTL, the              from the final RTL and signed off, and the     and the release run S10
     base with ``EARLY_RESTART`` = 0. The                     release run rebuilds both revisions from one
     specification states that synthesis removes              clean checkout.
     the restart logic from the base, so that the
     base netlist does not depend on it, but no run
     shows the base built from the final RTL equal
     to the signed-off one.
R8   The pin table places 925 pins (south 205,      minor     The pin table is right. ``lsu_resp_forward``   the floorplan check, 925 pins at their     fixed
     north 603, west 100, east 17), every port of             entered it with row H4, after run E4, whose    table positions on the routed base from
     both revisions including ``lsu_resp_forward``.           floorplan check counted 924 pins, and the      run S3 on, and the restart's ``[frozen]``
     Row L6 counts 924 pins on the routed base and            check has counted 925 from run S3 on. Row L6   pins and pin order, restart layout, run S7
     does not name the pin left out. If it is                 now says so. The base carries the pin, tied to and later
     ``lsu_resp_forward``, which is constant in the           0.
     base, the restart's frozen pins cannot match
     the base.
R9   The interface gives no width for               editorial The port tables of the interface give every    the floorplan check on the routed base,    fixed
     ``lsu_req_id``, ``lsu_resp_id``,                         width: ids 4 bits, the LSU's buffer numbers 4, where every port bit of the netlist has
     ``lsu_resp_buffer``, ``lsu_wake_buffer``,                the L2 buffer numbers 3, data 64 and 256,      its line in the pin table (925 pins)
     ``l2_miss_buffer`` and ``l2_fill_buffer``, and           addresses 14 and 38, the page 32.
     gives ``lsu_req_wdata`` and ``lsu_resp_data``
     only by their meaning. The pin table and the
     entry's 4-bit id fix them, but a testbench
     written from the interface cannot.
R10  The interface says the restart is built with   minor     The restart's design description defines the   the bench check of both sign-off           fixed
     the macro ``L1D_EARLY_RESTART`` defined                  macro for the RTL and the testbench, and both  configurations, twelve runs each, all
     because the flow and the testbench set no                revisions run the twelve runs. The             passing
     parameters. The Verification section says that           Verification section now says so, with the
     because the testbench sets no parameters it              restart checks and the result.
     runs the base only and the restart checks have
     not run, and row H4 says the same. The
     documents disagree, and none names the restart
     run or its result.
R11  The floorplan table derives the restart's      editorial The derivation uses the synthesized growth,    restart layout, run S7 and later (the      fixed
     51.9% from cells 8% larger, while the                    52.0%, and the floorplan section gives about   utilization and instance-count scripts)
     specification's own synthesis gives 9.3% more            50,400 instances, both as estimates until the
     cells (42,299 against 38,703), which gives               restart is routed.
     (25,472 + 1.093 x 6,938) / 63,548 = 52.0%. The
     routed base's 46,762 instances and the 3,596
     added cells give about 50,400 instances
     against the planned 52,000. Neither figure has
     been measured on the restart.
==== ============================================== ========= ============================================== ========================================== ==================

Spare cells and metal-only changes
----------------------------------

The spare cells and the rules for metal-only changes were reviewed in the same
way, from the requirements, the specification and the routed base with its
spares. Six cases were worked through: a fix that needs a register in the
alias loop's region, a fix on the LSU request path, a fix in the register
block on ``clk_axi``, a fix across the data macro row, the spare registers
against the scan chains, and the spares against the power grid. Distances were
measured between cell centres on the layout. Each change was made in the
static timer on the routed base by rewiring real spares, with every net
estimated from placement before and after, setup at SS and hold at FF, without
the 5% derate, and the difference is given as what the change costs. These
figures are estimates. Figures of the whole block come from run S11, the
base's sign-off with spares. Rows R12, R16, R18 and R20 held. R13, R14,
R17, R19 and R21 were rules missing from the specification, which now gives
them. R15 needed the spares placed again; the production layout of release
1.2 does so, and the base keeps it.

==== ============================================== ========= ============================================== ========================================== ==================
id   failing case                                   severity  fix, or reason for none                        covered by                                 status
==== ============================================== ========= ============================================== ========================================== ==================
R12  A fix needs a new register beside the alias    serious   None needed. 16 spare registers lie within 12  Not covered by a run. Measured on the      held
     loop's decision logic, clocked by ``clk``, and           um of the 20 ``held_main`` and ``held_color``  routed base with spares. A later change is
     a gate on a loop net. A spare register far               registers, the farthest 8.8 um away.           timed by the sign-off of its ECO
     from the loop's registers or from a register             ``spare_044_flop_1`` lies 1.1 um from the      configuration.
     leaf, or its clock load, could cost the                  decision logic and 2.0 um from leaf
     one-cycle loop its margin.                               ``clknet_leaf_94_clk`` (32 registers). Joined
                                                              to that leaf, with its D on a decision net, it
                                                              moved the clock of the leaf's other registers
                                                              by 0.2 ps and the loop's worst path by 2.8 ps,
                                                              and its D has 413 ps of setup slack and 93 ps
                                                              of hold slack at FF. A ``nand2`` of the same
                                                              cluster on a two-pin loop net costs 23.9 ps
                                                              and an ``ao22`` 48.0 ps, against the loop's
                                                              85.1 ps in run S11. The clock pin nearest
                                                              ``spare_066_flop_1`` (0.9 um) is on the clock
                                                              net of reverse-index macro 1, which arrives
                                                              7.8 ps before the register leaves, so only a
                                                              leaf of the register tree is taken, as the
                                                              specification says.
R13  A fix on the LSU request path, the base's      serious   The specification now says that a change on a  Not covered. The ECO drill changes the     fixed
     binding path (+40.5 ps in run S8, +33.5 ps in            path with less slack than its                  register block, and ``check-spares``
     run S11). On ``lsu_req_vaddr[12]`` to tag bank           gates cost (the LSU request, and the TLB page  measures distance, not slack.
     3 ``addr_in[6]`` the nearest spares (cluster             at +40.1 ps in run S11) goes ahead of the hold
     ``spare_068``) lie 5 to 7 um from the path.              buffers and takes one of them out in the same
     Put ahead of its two hold buffers, a ``nand2``           change, timed at SS and FF. Taking out
     costs 28.8 ps, a ``nor2`` 32.3 ps, a ``buf2``            ``hold10324`` (34 ps at SS) made the ``nand2``
     47.2 ps, an ``ao22`` 65.0 ps and an ``xor2``             cost nothing (-0.4 ps) and the ``ao22`` 33.1
     65.8 ps. On the 34 um net to the macro pin a             ps, and raised the path's hold slack at FF by
     ``nand2`` costs 59.7 to 74.9 ps and an                   4.0 and 12.2 ps, where taking out the buffer
     ``ao22`` 115.8 ps. A multiplexer or a compare            alone lowers it by 12.3 ps from 17.8 ps.
     on this path misses setup at SS by about 30              Faster spares are no answer: an AO22x2 of LVT
     ps, and a ``nand2`` leaves about 5 ps.                   in the same place still costs 45.1 ps.
R14  A fix in the register block needs a register   minor     The specification now says that a              The ECO drill, for a ``clk_axi`` leaf. A   fixed
     on ``clk_axi``. The plan joins a spare                   spare register takes a leaf net of the clock   register on the wrong clock is caught by
     register to the nearest leaf net of the                  of the registers whose logic it joins, for the the timing of the ECO configuration only
     register tree. The block's 47 registers hang             register block a ``clk_axi`` leaf (1.8 to 13.9 where it misses, as in the case measured.
     on three ``clk_axi`` leaves, and for three of            um from the spare registers beside it), and
     the eight spare registers within 25 um of them           never a macro's clock net. The ECO drill
     a ``clk`` leaf is nearer, among them                     already does so, and its register takes the
     ``spare_047_flop_0`` (13.3 um to ``clk``, 13.9           leaf of ``regs.write_pending``.
     um to ``clk_axi``) and ``spare_070_flop_0``
     (9.4 against 11.3 um). ``spare_046_flop_1``,
     given the D of ``regs.axi_awready``, has
     +697.7 ps of setup slack on a ``clk_axi`` leaf
     and -412.5 ps on the nearest ``clk`` leaf.
R15  The register block's read data and the event   minor     Fixed in the production layout of release      Run S14: ``check-spares`` with the 1 GHz   fixed in the
     counters get no control cluster. The placement           1.2: its patterns count ``regs.axi_rdata``,    patterns, every kind within 26.6 um of     production
     script counts only the units it lists and                the counters and the restart's pending-load    every control-unit cell. The base keeps    layout; the base
     leaves out names that contain ``data``, so the           registers as control, and keep the data        release 1.1's placement.                   keeps it
     28 ``regs.axi_rdata`` and 81 ``counters``                exclusion for the datapath units.
     registers that the first placement put in two            ``check-spares`` takes its control registers
     12 um bins at the west edge count as none, and           from the same patterns. The base taped out
     those bins get only the 24 um grid. In the               at 1.1 and is not laid out again.
     routed base 4 spare registers lie within 12 um
     of the block's 47 registers and 1 within 12 um
     of the 96 counter registers, the nearest at up
     to 21.6 and 23.1 um, against 16 within 12 um
     of the alias path's 20 ``held_`` registers.
R16  A fix with logic on both sides of the data     minor     None needed. No spare lies under a data macro. ``check-spares`` (spares by region, the    held
     macro row, or in a channel, needs spares there           Every channel holds clusters about 105, 129,   distance bound), run S11 (routing)
     and routing across the macros, where metals 1            153 and 176 um up, and every channel cell lies
     to 4 are blocked and metals 5 to 7 carry                 within 18.8 um of a ``nand2`` and 18.6 um of a
     straps and the fill data.                                spare register. The 15 grid sites without room
                                                              are logic sites over the macros. Over the data
                                                              macros signal wires take 5.6%, 20.5% and 6.4%
                                                              of the tracks of metals 5, 6 and 7.
                                                              ``l2_miss_valid`` runs from its register at
                                                              (156, 79) um up channel 3 to its output buffer
                                                              at (154, 168) um. A ``nand2`` of the channel's
                                                              cluster at 128 um costs 20.9 ps of its 234.5
                                                              ps, and an ``ao22`` 29.5 ps.
R17  The plan takes the spares nearest the nets     minor     The specification now says that a              The timing of the ECO configuration, which fixed
     that a fix touches. A net that crosses the               spare is taken beside the pin whose net it     shows such a choice only once it misses
     macro row has its ends far apart. Gating                 cuts, the driver for a gate on an output and
     ``l2_miss_valid`` at its register with a                 the load for a gate on an input, on the same
     ``nand2`` costs 18.0 ps when the spare is                side of the macro row, and the ECO stage
     taken beside the register (``spare_076``, 3.9            should report the wire that it adds to each
     um) and 220.7 ps of the 234.5 ps when it is              net.
     taken from the channel cluster about 50 um up
     the net (``spare_104``), because the net then
     runs up the channel and back.
R18  Spare registers off the scan chains, with      minor     None needed. The 160 spare registers have      Run S11 (constraints), the floorplan       held
     their clock tied low, could stop the scan and            clock, scan enable and scan input on their tie check's scan item, which counts spare
     constraint checks, and a used one could break            nets, and the 7,980 design registers stay on   registers apart, and the ECO drill
     a chain.                                                 the eight chains of run S8. The static timer's
                                                              setup check lists exactly the 160 spare clock
                                                              pins as unclocked, while the constraint check
                                                              of run S11 reports no register clock pin
                                                              without a clock, so the tied clocks need no
                                                              entry. A used spare register keeps scan enable
                                                              and scan input on the tie net and stays off
                                                              the chains, as the drill's register does.
R19  A fix puts existing registers behind a spare   minor     The specification now says that a used clock   Not covered. The ECO drill uses no clock   fixed
     clock gate. The plan ties the gate's clock and           gate takes ``scan_en`` on its test enable, as  gate, and the drill's stage runs no scan
     both enables low and says what a used register           ``axi_clock_gate`` does. The 24 spare clock    shift simulation.
     does with its scan enable, but not what a used           gates lie 0.7 to 13.8 um from a ``scan_en``
     clock gate does with its test enable. Left on            net over control logic, and up to 88.3 um in
     the tie net, the gate is closed in ``shift``             the empty corners.
     whenever its enable is low, and the registers
     behind it stop shifting.
R20  Spares could break rails or the tap rule, or   minor     None needed. All 1,964 spares stand in the     Run S11 (placement, grid, IR drop, power)  held
     add drop or power.                                       orientation of their row, the sign-off finds
                                                              the placement legal with every cell within
                                                              12.42 um of a tap, and with their inputs tied
                                                              the spares do not switch. Their leakage at SS
                                                              is 2.8 uW of the block's 3.23 mW. Run S11
                                                              gives 1.56% drop on VDD and 1.70% on VSS
                                                              (1.58% and 1.69% in run S8) and 160.25 mW on
                                                              the workload (160.35 mW in S8).
R21  The plan lets a metal-only change route the    editorial The specification now says metals 2 to 7,      The sign-off's routing check of the ECO    fixed
     nets it touches on any routing layer. Metals 8           the layers of the flow's router.               configuration, whose top layer is M7
     and 9 carry only power, and the flow routes
     signals on metals 2 to 7.
==== ============================================== ========= ============================================== ========================================== ==================

Review of the 1 GHz grade
-------------------------

The plan of the 1 GHz grade (specification, section The 1 GHz grade) was
reviewed from the requirements, the specification, the interface and the
limits of both grades alone, by a reviewer who had no part in it and read no
script, run or figure. The reviewer worked a load hit, a miss with an alias
move, a store to a clean line, register reads and writes and a flush through
the pipeline at 1 GHz, the change between functional and shift mode, the
divided clock and one silicon at both grades, and recomputed every port
budget and the timing-budget table at 1.000 ns. The port budgets, the scaling
of the macros' powers for the drop (84.4 mW), signing one layout off at both
grades (hold does not depend on the period) and G1 as a re-timing of S12 held.
The six findings below were then answered; the figures of S14 are the
production layout's.

==== ============================================== ========= ============================================== ========================================== ==================
id   failing case                                   severity  fix, or reason for none                        covered by                                 status
==== ============================================== ========= ============================================== ========================================== ==================
F1   The interface lets ``clk_axi_en`` stay high in medium    The interface now says the enable is high in   An assertion of the RTL,                   fixed
     two cycles running ("at least once in every              every second cycle and never in two cycles     ``axi_enable_alternates``, fails when the
     two cycles"). ``clk_axi`` then runs at the               running, and that no other pattern is timed    enable is high two cycles running; ``make
     core clock, and an AXI4-Lite input has                   or tested, as the integration notes already    check-axi-enable`` sees it fire once, at
     1,000 - 1,000 - 33 = -33 ps at 1 GHz (-32 ps             said.                                          the expected edge, on a held enable, and
     at 900 MHz), while every ``clk_axi`` path was                                                           stay silent on the legal pattern and in
     built for two cycles.                                                                                   reset. The locked testbench runs with it.
F2   No reserve for a metal-only fix at 1 GHz. A    medium    The specification now says that a metal-only   Run D2, the drill on the production        open: the LSU
     spare gate costs 24 to 66 ps, the plan closes            change of the production layout is released    layout, judged at 1 GHz; the worst paths   request path keeps
     the failing classes to zero, and on the LSU              for the 1 GHz grade only when its own          of S20.                                    +25.3 ps (S20),
     request path the rule of taking a hold buffer            sign-off passes at 1 GHz, and for 900 MHz                                                 less than most
     out with each spare gate works to a few                  otherwise. In S14 the alias loop keeps                                                    spare gates
     picoseconds. A fix that passes at 900 MHz                +59.0 ps, enough for a ``nand2`` or an
     would fail at 1 GHz and the die would ship               ``ao22`` beside its net, the TLB page +36.5
     only at 900 MHz.                                         ps and the reset +41.1 ps, but the LSU
                                                              request into the tag macros +4.4 ps. That
                                                              path's window is set by the macros' 50 ps
                                                              hold at FF against the port's 0 ps hold
                                                              budget, and a reserve there would need the
                                                              request registered, a sixth load-to-use
                                                              cycle that the requirements bar. In S20 the
                                                              production layout keeps +25.3 ps and +6.5
                                                              ps on it and at least +20 ps and +5 ps in
                                                              every class.
F3   The starting point leaves out classes whose    low       ``make worst-paths`` adds every path into the  Runs G1, G2 and S14 (worst paths); hold    fixed
     budgets shrink as much: the AXI4-Lite ports,             macros, the store merge into the data macros,  at SS is in sign-off's slack check
     ``rst_n`` and ``clk_axi_en``, the two clock              ``rst_n`` and ``clk_axi_en``, and both clock   (hold/func/SS).
     crossings, the store merge and the restart's             crossings; the AXI4-Lite and forward-leg
     legs, and gives no hold at SS.                           classes were there. G1 read again with them
                                                              shows a fourth failing class, ``rst_n`` to
                                                              the load-data registers at -5.4 ps, closed
                                                              in G2 (+62.2 ps) and S14 (+41.1 ps).
F4   The spare figures that the new placement is    low       For the 1 GHz layout the check now bounds the  ``check-spares`` on S14 (35 spares, 3      fixed
     meant to fix are reported without a bound, and           spares in one 10 by 20 um bin to 40 and the    clusters, 2.87%); it fails on release
     the placement rule (cells in three by three              clusters away from logic to 5, and placement   1.1's restart layout checked at the grade
     bins) and the check (cells within 20 um) test            and check use one test, 20 cells within 20 um  (65 spares, 22 clusters).
     sparseness differently: 20 cells in one corner           of the cluster's middle. S14 has 111
     bin pass the rule and fail the report.                   clusters, 44 of them in the data channels
                                                              and 67 below the data row, 2.87% of the
                                                              logic.
F5   G2 is defined with no script changed, while    low       The plan now says that G2 decided the grade    Runs G2, G4 to G6 and S14, whose records   fixed
     the production layout differs by its spares              needs no RTL change and that the production    name their spare rules and counts.
     and possibly delay cells, so the RTL decision            layout, with the new spares and no delay
     could rest on a layout that is never released.           cells, was judged again class by class (S14).
F6   Grade figures are missing where verification   low       The interface's clock row, the modes table,    Read against the 1 GHz limits.             fixed
     reads them (interface clock row, modes table,            the budgets, the restart's plan, the drop's
     timing budgets, the restart's plan, the drop's           macro power and the integration notes' clock
     76 mW), and the specification says release               table now give both grades. The spare section
     1.1's control units included the register                now says that release 1.1's patterns left out
     block and pending loads, while the plan says             the register block's read data and the
     they were left out.                                      counters and matched none of the restart's
                                                              pending-load registers, and names what the 1
                                                              GHz patterns add.
==== ============================================== ========= ============================================== ========================================== ==================

-------------------------

The plan of the compact derivative (specification, section The compact
derivative) was reviewed from the requirements, the specification, the
interface, the derivative's limits of both grades and the macros' LEF and the
kit's track file alone, by a reviewer who had no part in it and read no
script, run or figure. The reviewer worked a load hit, a miss with fill and
eviction, a store, an alias move, register access and a flush through the
smaller outline, the change between functional and shift mode, both grades
from one layout, reset and the divided clock, and recomputed the outline,
the macro arrangement, the routing budget, the pin spacing after scaling and
the bump array. The outline (57,198 um2, aspect 1.977, 59.99%), the channel
and cluster geometry, the track counts and the pin order held; the reviewer
noted that the L2 control nets are 91 rather than 130 and that metal 6 over
the macros carries straps, neither of which changes the budget. The five
findings below were then answered; K1 to K3 are the runs of the compact
layout.

==== ============================================== ========= ============================================== ========================================== ==================
id   failing case                                   severity  fix, or reason for none                        covered by                                 status
==== ============================================== ========= ============================================== ========================================== ==================
K1   Clocking the reverse-index macros with the     serious   None needed: the loop keeps its margin. The    ``make worst-paths`` on K1 and K2: the     holds
     registers' mean at SS delays the alias loop's            reverse-index macros' check-side arrival at    alias loop at +54.4 ps (K1) and +47.2 ps
     launch by up to the 37 ps by which they came             SS is -24 to -35 ps in K1 and K2, about as     (K2) at SS, hold +201 ps and more at FF.
     early in the production layout; the loop needs           early as before once the 5% derates are
     57 ps in hand to keep +20 ps.                            counted, and the loop is the third class.
K2   Sizing one buffer cannot move the LSU          serious   The report now gives each macro's arrival      K1, K2 and K3 (worst paths, each macro's   fixed; the
     request's window: hold padding costs about 2.3           late and early and as a port's check takes     arrival at SS and FF).                     target met in K3
     ps at SS for each ps at FF, and a buffer of              it. Measured: the tag macros track the                                                    by +4.2 and +0.6
     the same family moves both arrivals alike; the           registers within +4 to +13 ps at SS and -1 to                                             ps, missed in S20
     metric also takes the arrivals that the checks           +4 ps at FF, so their remaining offset as the                                             by 5.7 ps
     do not use, and the real offset lies in the              checks take it (about -28 ps at SS and +20 ps
     branch's make-up.                                        at FF) is the 5% derates on each side, which
                                                              no branch of the same cells removes. The
                                                              window was gained in hold padding instead:
                                                              the ECO stage's hold margin of 5 ps padded a
                                                              0.4 ps miss and took 10 ps of setup (K2); at
                                                              the stage's own 3 ps the layout keeps the
                                                              finished layout's +24.2 ps and +5.6 ps (K3).
K3   +20 ps of setup and +5 ps of hold do not make  medium    Agreed for a spare gate on an unpadded path:   Run D2 (the rule's drill on the production open: the rule
     every metal-only fix releasable at 1 GHz: a              the target covers rewiring and a change that   layout).                                   stays
     spare gate costs 24 to 66 ps at SS, and on a             takes out a hold buffer. The specification's
     padded path the hold buffer taken out may be             rule stands for the compact layout as for the
     larger than the gate put in.                             production layout: a metal-only change is
                                                              released at 1 GHz only when its own sign-off
                                                              passes at 1 GHz.
K4   West and east pins scaled by 0.929204 could    low       None needed: the highest west pin,             The compact floorplan (pin table in the    holds
     land beside the end data macros, which block             ``axi_rdata[31]``, lands at y = 78.14 um and   integration notes, from its DEF).
     metals 1 to 4, if a base pin stood between y =           the highest east pin, ``scan_out[7]``, at
     88.9 and 95.6 um.                                        78.98 um, below the row's halo at 82.62 um.
K5   The bump array is centred on the smaller die,  low       The integration notes now say that each        Read against the supply table.             fixed
     so instances abutted at 336.258 um would put             instance's origin must lie on the chip's 50
     the bumps off the next instance's straps; the            um bump grid in x and y, which the compact
     placement grid is not stated.                            outline meets at a 350 um by 200 um pitch.
==== ============================================== ========= ============================================== ========================================== ==================

