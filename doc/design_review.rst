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
tests/cases/, the model or the layout run that shows the fix holds.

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
     cells, so the restart revision's pins would             table, for both revisions.                 the routed base E4 (924 pins on their
     move.                                                                                              edge, layer and position from the pin
                                                                                                        table). The restart revision's
                                                                                                        ``[frozen]`` pins, pin order and
                                                                                                        outline: not yet covered, since its
                                                                                                        configuration does not exist yet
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
