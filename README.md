# Wulfenite-L1D

Wulfenite-L1D is the 64 KB level-one data cache of one application core: four
ways of 256 sets with 64-byte lines, virtually indexed and physically tagged.
A reverse index, kept by physical address, finds an alias of a missing line in
another page color and moves it, so that one physical line is never cached
twice. The block holds 24 SRAM macros (4 tag, 16 data, 4 reverse index) and is
implemented flat in ASAP7 at 900 MHz as the level `wulfenite_l1d`. The ports
and registers are specified in doc/interface.rst, and the design in
doc/specification.rst.

![routed base revision with spare cells, run S11](runs/images/s11_base_routed.png)

The block is taped out in two revisions that share one outline and one pin
placement: the base revision for the first stepping and the restart revision
(`EARLY_RESTART` = 1, the top built with `L1D_EARLY_RESTART` defined as 1)
for the production stepping. The restart forwards the critical word of a
fill to a waiting load through four pending-load entries. It changes no port
(`lsu_resp_forward` is a port of both, 0 in the base) but changes the LSU
protocol, so it ships only once the core team has approved the replay change
(doc/integration.rst).

Both revisions carry spare cells for metal-only changes after tape-out: 130
clusters in the base and 129 in the restart, about 1,700 spare gates,
registers and clock gates each, weighted to the control logic (section Spare
cells and metal-only changes of the specification). `make metal-eco` applies
a hand-written change to a released, routed layout using only wires and vias,
and refuses any change that would add, move, resize or remove a cell.

**Both revisions are signed off with their spare cells.** The base gave
SIGNOFF PASS in run S11 (29 checks passed) and the restart in run S12 (30
passed, its outline, pins and pin order equal to the base's by its
`[frozen]` check), both built from commit 6fea4f3's layout scripts with the
RTL of release 1.0, and the project's own checks passed on both layouts.
**Release 1.1 is commit 6647528 (tag `v1.1`)**: `make signoff
SIGNOFF_FLAGS=--release THREADS=8` from a clean checkout of it (run S13) gave
SIGNOFF PASS for the base (30 passed) and the restart (31 passed, frozen
outline and pins included), built both layouts byte for byte as in S11 and
S12, and every own check, worst-path report and view passed on both. The
metal-only ECO stage, its drill (run D1, on the same base layout), the review
of the spares and the documents came after 1.1 on main and change no file
that the flow stages read. Release 1.0 (tag `v1.0`, run S10) had no spare
cells. Nothing stands in signoff/pending. The figures below come from S11 and
S12.

## Targets and results

"sign-off" is the sign-off command's whole run (S11 for the base, S12 for
the restart), "own script" the project's checks on the same layouts, and
"bench" the testbench on the RTL. The records are in runs/. Power, IR drop and
the paths through the SRAM macros are estimates, since the macros have a
typical-only model.

| target | limit | base (S11) | restart (S12) | from |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.111 ns | +33.5 ps in `func`, +4,422 ps in `shift` | +30.6 ps in `func`, +4,450 ps in `shift` | sign-off |
| hold at FF, every mode | 0 ps slack | +12.4 ps in `func`, +12.4 ps in `shift` | +12.0 ps in `func`, +9.3 ps in `shift` | sign-off |
| AXI4-Lite clock, divided and synchronous | 2.222 ns | timed in `func` | timed in `func` | sign-off |
| scan shift | 10 ns | timed in `shift` | timed in `shift` | sign-off |
| SLVT share of cells | at most 35% | 1.1% | 3.4% | own script |
| instances (placed cells and macros, no taps or fill) | about 48,000 and 52,000 | 48,779, of which 1,964 spare and tie cells | 52,324, of which 1,954 | own script |
| utilization (cells, taps and macros over the core) | 51%, about 52% | 51.44% | 52.00% | own script |
| spare cells, share of the logic cells | 2% to 5% | 1,704 in 130 clusters, 3.64% | 1,696 in 129 clusters, 3.37% | own script |
| nearest spare of each kind from any control-unit cell | at most 45 um, 70 um for the clock gate | 15.1 um, 43.2 um | 21.1 um, 44.5 um | own script |
| throughput on hits without bank conflict | 100% | 100% | 100% | bench |
| load-to-use, counting the request cycle | at most 5 cycles | 5 cycles | 5 cycles, 10 for a forwarded load | bench |
| throughput of stores to clean lines | no limit | 50% | 50% | bench |
| static IR drop per rail | at most 3% | 1.70% | 1.70% | sign-off |
| power at TT on the workload | no limit | 160.3 mW (139.2 mW macros) | 161.2 mW (139.1 mW macros) | sign-off |
| outline | about 2:1, fixed | 359.856 x 183.060 um die (1.97:1), core 355.536 x 178.740 um | equal to the base | own script, `[frozen]` |
| pins | LSU and TLB south, L2 north, AXI4-Lite west | every pin from one table | equal to the base | own script, `[frozen]` |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | signals on M2 to M7 | own script |
| clock skew, insertion delay of `clk` | bounded | 29.3 ps, 257.8 ps | 29.4 ps, 260.9 ps | own script |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 17 | 29, 17 | sign-off |
| coverage, lines and branches | 90% each | 99.6%, 99.0% | 99.7%, 99.0% | sign-off |

The worst slack of each port group and path class, from `make worst-paths`
on sign-off's extraction (runs S11 and S12; an excerpt of each path is in
runs/figures/worst_paths_SS.txt and worst_paths_FF.txt, and in
runs/figures/restart/):

| class | budget outside | base setup at SS | base hold at FF | restart setup at SS | restart hold at FF |
|---|---|---|---|---|---|
| LSU request in, to the macro pins | 722 ps | +33.5 ps | +12.7 ps | +30.6 ps | +17.8 ps |
| load data out | 722 ps | +154.3 ps | +51.7 ps | +125.6 ps | +56.7 ps |
| data TLB page in | 555 ps | +40.1 ps | +15.9 ps | +35.2 ps | +20.7 ps |
| L2 fill in | 445 ps | +88.8 ps | +18.6 ps | +117.0 ps | +16.4 ps |
| L2 miss and eviction out | 445 ps | +160.5 ps | +68.5 ps | +188.1 ps | +66.7 ps |
| AXI4-Lite in | 1,110 ps | +650.1 ps | +30.2 ps | +585.8 ps | +26.3 ps |
| AXI4-Lite out | 1,110 ps | +870.3 ps | +56.7 ps | +876.0 ps | +54.1 ps |
| data macros to read-data flops | inside | +199.9 ps | +207.1 ps | +226.7 ps | +209.7 ps |
| alias loop from the reverse-index macros | inside | +85.1 ps | +206.9 ps | +55.9 ps | +196.2 ps |
| forward leg, entries to load-data flops | inside | none | none | +472.8 ps | +26.0 ps |

In both revisions the binding path is the LSU request
(`lsu_req_vaddr[13]`) into a tag macro's address pin, which has 722 ps of the
period outside the block and the macros' 10% derate inside. Two hold buffers
in the base and three in the restart sit on it, for the macros' 50 ps of
address hold at FF, and repair pads hold only in steps of 11 to 23 ps at FF
because the kit's small delay cells are barred. Finer hold padding is what
would be tried next (runs S11 and S12).

The ECO drill (run D1) took a late fix of the register block, a new register
on `clk_axi` and three gates, through `make metal-eco` on the base layout of
S11 with four spares of one cluster: six cells rewired, nine nets routed
again and no other wire moved. Sign-off's `[frozen]` check kept the base
layers, pins, pin order and outline, its timing, routing and electrical
checks passed with the block's worst setup and hold unchanged, the new
netlist was proved equal to the changed RTL, and the testbench passed on it.
A change that moves and adds a cell was refused with no layout written.

The die is 65,875 um2 and the core 63,549 um2. The design has one level, so
flat timing across a hierarchy does not apply.

## Building and testing

The project needs the sign-off command `signoff` (1.6d), which is the
project's sign-off and is not part of this repository; the synthesis tool,
the router, the simulator and the equivalence checker named in
tools/README.rst; OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, OpenSTA and KLayout. `make model` also needs the Debian
package rumur, `make proofs` SymbiYosys with Yosys, and the layout pictures
ImageMagick. Every command runs from the repository's root and writes below
`build/`. `REVISION=base` (the default) or `REVISION=restart` selects the
revision: the base builds in `build/`, the restart in `build/restart/`, from
the same scripts.

The test command, which CI runs through `.ci/run`, is `make test`.

| command | result |
|---|---|
| `make test` | the design checks, testbench, coverage and mutants of the base, and the restart's design checks and testbench |
| `make synth` | gate netlist in `build/synth/`, with its cell count |
| `make early-synth` | the constraints checked on the netlist in every mode |
| `make equivalence-check` | equivalence of the netlist with the RTL |
| `make ci-flow` | the flow through global placement, with its constraints, equivalence, floorplan, supply-point and reset checks |
| `make floorplan`, `place`, `cts`, `route`, `finish`, `eco` | the layout stages, each saved as a database and a DEF in `build/flow/` |
| `make checks CHECK_STAGE=eco`, `make check-layout` | the project's own checks of the routed layout, the spare cells among them (scripts/README.rst) |
| `make worst-paths CHECK_STAGE=eco` | the worst path of each class at SS and FF, on sign-off's extraction, with an excerpt of each path in `runs/figures/` |
| `make views` | hand-off views of the finished layout in `build/views/REVISION/` (doc/integration.rst) |
| `make metal-eco ECO_CHANGE=DIR` | a metal-only change (`DIR/change.tcl`) applied to the revision's released layout, or to `ECO_START`, in `build/metal-eco/` |
| `make eco-drill`, `make eco-drill-bad` | the ECO drill on the base's layout, judged by equivalence, sign-off's frozen and timing checks and the testbench, and the drill that the stage must refuse (runs D1) |
| `make docs`, `make check-docs` | the pin tables of the integration notes, written from and checked against the pin table |
| `make model` | the protocol models, outside CI |
| `make proofs` | the unit proofs of the mutant survivors, outside CI |
| `make signoff` | both revisions rebuilt from scratch to GDS through the ECO, the whole sign-off run, the own checks, the worst paths and the views of each; `SIGNOFF_FLAGS=--release` for a release |

A stage is redone only when the content of its inputs changes, not their
dates. `THREADS` (default 4) sets the threads of every tool. CI runs
`.ci/run`, which installs what it needs and then runs `make test`,
`make check-docs` and `make ci-flow`.

Constraints are in `constraints/`, one file for each mode (`func` and
`shift`). The layout's scripts and settings are in `flow/`, and everything
that names a tool or holds its options is in `tools/`. The runs that decided
the design are recorded in runs/, the reviews of the plan and of the restart
in doc/design_review.rst, and what chip integration needs in
doc/integration.rst.

## Open items and known limits

- The register block's read data and the event counters count as data in the
  placement of the spares, so their bins have logic clusters only; their
  nearest spare register is 21.6 and 23.1 um away, within the check's 45 um
  (design review R15, open, since fixing it moves every spare of both
  layouts).
- A spare gate costs 24 to 66 ps on the LSU request path, which has +33.5 ps
  (base) and +30.6 ps (restart), so a fix there must take out a hold buffer in
  the same change (design review R13). The drill does not exercise that case.
- The worst setup slack fell with the spares from +40.5 to +33.5 ps (base)
  and from +52.2 to +30.6 ps (restart); finer hold padding on the LSU request
  and TLB page paths is the next step to gain it back (runs S11 and S12).
- Stores to clean lines run at 50% throughput, and misses are answered RETRY
  rather than stalled, as the interface states.
- Power, IR drop and the timing through the SRAM macros rest on the macros'
  typical-only model and are estimates.
- The restart revision waits for the core team's approval of the changed
  replay protocol (the forwarded response and the LSU id rule).
