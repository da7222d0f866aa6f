# Wulfenite-L1D

Wulfenite-L1D is the 64 KB level-one data cache of one application core: four
ways of 256 sets with 64-byte lines, virtually indexed and physically tagged.
A reverse index, kept by physical address, finds an alias of a missing line in
another page color and moves it, so that one physical line is never cached
twice. The block holds 24 SRAM macros (4 tag, 16 data, 4 reverse index) and is
implemented flat in ASAP7 as the level `wulfenite_l1d`. The ports and
registers are specified in doc/interface.rst, and the design in
doc/specification.rst.

![routed production layout for 1 GHz, run S20](runs/images/s20_production_routed.png)

The block is taped out in two revisions that share one outline and one pin
placement: the base revision for the first stepping and the restart revision
(`EARLY_RESTART` = 1, the top built with `L1D_EARLY_RESTART` defined as 1)
for the production stepping. The restart forwards the critical word of a
fill to a waiting load through four pending-load entries. It changes no port
(`lsu_resp_forward` is a port of both, 0 in the base) but changes the LSU
protocol, so it ships only once the core team has approved the replay change
(doc/integration.rst).

| layout | revision, stepping | grades signed off | built by | recorded in |
|---|---|---|---|---|
| base | base, first stepping | 900 MHz | `make eco` | S20 |
| production | restart, production stepping | 1 GHz and 900 MHz, one layout | `make eco REVISION=restart` | S20 |
| compact | compact, the production stepping's derivative in a 13% smaller die | 1 GHz and 900 MHz, one layout | `make eco REVISION=compact` | S20 |

The compact layout is the production revision's netlist in a 336.258 x
170.100 um die (57,198 um2 against 65,875 um2, 60.2% utilization) for an
eight-core derivative, with the same pins on the same edges in the same
order and the same two grades (section The compact derivative of the
specification).

The production stepping is sold at 1 GHz and, being the same silicon, at
900 MHz: its one layout is synthesized and laid out for 1 GHz and signed off
by signoff/wulfenite_l1d_1ghz.toml and by signoff/wulfenite_l1d_restart.toml.
The constraints hold the period and every port budget of both grades in one
table (`L1D_GRADE`). The base revision keeps its 900 MHz grade.

Every layout carries spare cells for metal-only changes after tape-out
(section Spare cells and metal-only changes of the specification): 132
clusters with 1,744 spares in the base, 122 clusters with 1,562 spares in
the production layout and 117 with 1,499 in the compact layout, the last two
placed by the 1 GHz layout's rules so that they crowd the critical logic less
and stand only where there is logic. `make metal-eco`
applies a hand-written change to a released, routed layout using only wires
and vias, and refuses any change that would add, move, resize or remove a
cell.

**Signed off.** Run S20, `make signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_JOBS=14` on a clean checkout of commit a014603, built the base,
production and compact layouts from the RTL and gave SIGNOFF PASS for the base
at 900 MHz (29 passed), for the production layout at 900 MHz and 1 GHz (30
passed each, its outline, pins and pin order equal to the base's by its
`[frozen]` check) and for the compact layout at 900 MHz and 1 GHz
(30 passed each, its pin order equal to the base's), and recorded
its figures in runs/signoff.csv; every own check, worst-path report and view
passed on all three layouts. **Release 1.4 is commit 1f7aec1**: `make
signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=14` from a clean
checkout of it (run S21, 4,663 s) gave SIGNOFF PASS for the base at 900 MHz
(30 passed), the production layout at 900 MHz and 1 GHz and the compact
layout at 900 MHz and 1 GHz (31 passed each), built all three layouts byte
for byte as in S20, and every own check, worst-path report and view passed.
The commits after 1f7aec1 change documents, run records, signoff/pending and
the testbench (a check that `SAME_SET_STALLS` counts only refused misses),
not the RTL, constraints or flow, so these figures hold for main; no layout
or sign-off run was made on them.
No sign-off check is open. signoff/pending holds one row of the project's
own, the compact layout's margin for a metal-only fix (Open items below).

| release | commit | contents | release run |
|---|---|---|---|
| 1.0 | db5c948 | base and restart at 900 MHz, without spare cells | S10 |
| 1.1 | 6647528 | base and restart at 900 MHz, with spare cells | S13 |
| 1.2 | 67320ca | base at 900 MHz (1.1's layout); production layout at 1 GHz and 900 MHz | S16 |
| 1.3 | 382c8dc | base at 900 MHz and production layout at 1 GHz and 900 MHz (1.2's layouts); compact layout at 1 GHz and 900 MHz | S19 |
| 1.4 | 1f7aec1 | base at 900 MHz, production and compact layouts at 1 GHz and 900 MHz, all built anew; mends three RTL defects that releases 1.3 and earlier hold | S21 |

Each release is `make signoff SIGNOFF_FLAGS=--release THREADS=8` on a clean
checkout of its commit; the tags `v1.0` and `v1.1` mark the same commits in
the repository that made them, but a clone carries no tags, so the commits
above name the releases. The figures below come from S20, whose layouts
release 1.4 holds byte for byte.

## Targets and results

"sign-off" is the sign-off command's whole run, "own script" the project's
checks on the same layouts, and "bench" the testbench on the RTL. The records
are in runs/. Power, IR drop and the paths through the SRAM macros are
estimates, since the macros have a typical-only model.

| target | limit | base | production at 900 MHz | production at 1 GHz | from |
|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.111 ns, 1.000 ns at 1 GHz | +32.2 ps in `func`, +4,457 ps in `shift` | +64.3 ps in `func`, +4,455 ps in `shift` | +20.5 ps in `func`, +4,455 ps in `shift` | sign-off |
| hold at FF, every mode | 0 ps slack | +10.2 ps in `func`, +10.2 ps in `shift` | +6.5 ps in `func`, +6.4 ps in `shift` | +6.5 ps in `func`, +6.4 ps in `shift` | sign-off |
| AXI4-Lite clock, divided and synchronous | 2.222 ns, 2.000 ns at 1 GHz | timed in `func` | timed in `func` | timed in `func` | sign-off |
| scan shift | 10 ns | timed in `shift` | timed in `shift` | timed in `shift` | sign-off |
| SLVT share of cells | at most 35% | 2.8% | 2.9% | 2.9% | own script |
| instances (placed cells and macros, no taps or fill) | about 48,000 and 52,000 | 49,171, of which 2,008 spare and tie cells | 53,109, of which 1,806 | as at 900 MHz | own script |
| utilization (cells, taps and macros over the core) | 51%, about 52% | 51.37% | 52.26% | as at 900 MHz | own script |
| spare cells, share of the logic cells | 2% to 5% | 1,744 in 132 clusters, 3.70% | 1,562 in 122 clusters, 3.05% | as at 900 MHz | own script |
| nearest spare of each kind from any control-unit cell | at most 45 um, 70 um for the clock gate | 21.8 um, 50.4 um | 25.2 um, 48.7 um | as at 900 MHz | own script |
| spares in one 10 x 20 um bin, clusters away from logic | at most 40 and 5 in the 1 GHz layout | 64, 25 (figures only) | 34, 3 | as at 900 MHz | own script |
| throughput on hits without bank conflict | 100% | 100% | 100% | 100% | bench |
| load-to-use, counting the request cycle | at most 5 cycles | 5 cycles | 5 cycles, 10 for a forwarded load | 5 cycles, 10 for a forwarded load | bench |
| throughput of stores to clean lines | no limit | 50% | 50% | 50% | bench |
| static IR drop per rail | at most 3% | 1.70% | 1.69% | 1.88% | sign-off |
| power at TT on the workload | no limit | 160.3 mW (139.2 mW macros) | 161.3 mW (139.4 mW macros) | 178.8 mW (154.5 mW macros) | sign-off |
| outline | about 2:1, fixed | 359.856 x 183.060 um die (1.97:1), core 355.536 x 178.740 um | equal to the base | equal to the base | own script, `[frozen]` |
| pins | LSU and TLB south, L2 north, AXI4-Lite west | every pin from one table | equal to the base | equal to the base | own script, `[frozen]` |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | signals on M2 to M7 | signals on M2 to M7 | own script |
| clock skew, insertion delay of `clk` | bounded | 30.3 ps, 255.3 ps | 28.4 ps, 251.1 ps | as at 900 MHz | own script |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 17 | 29, 18 | 29, 18 | sign-off |
| coverage, lines and branches | 90% each | 99.9%, 99.2% | 99.9%, 99.3% | 99.9%, 99.3% | sign-off |

The worst slack of each path class, from `make worst-paths` on sign-off's
extraction (run S20; an excerpt of each path is in
runs/figures/worst_paths_SS.txt and worst_paths_FF.txt, and at 1 GHz in
runs/figures/restart/):

| class | budget outside, 900 MHz and 1 GHz | base setup at SS | base hold at FF | production setup at SS, 1 GHz | production hold at FF |
|---|---|---|---|---|---|
| LSU request in, to the macro pins | 722, 650 ps | +32.2 ps | +15.3 ps | +25.3 ps | +6.5 ps |
| load data out | 722, 650 ps | +174.1 ps | +52.2 ps | +91.2 ps | +58.1 ps |
| data TLB page in | 555, 500 ps | +50.4 ps | +14.5 ps | +47.3 ps | +13.7 ps |
| L2 fill in | 445, 401 ps | +122.6 ps | +11.4 ps | +54.5 ps | +15.9 ps |
| L2 miss and eviction out | 445, 401 ps | +148.4 ps | +65.4 ps | +152.4 ps | +70.4 ps |
| AXI4-Lite in | 1,110, 1,000 ps | +618.7 ps | +28.1 ps | +533.9 ps | +24.5 ps |
| AXI4-Lite out | 1,110, 1,000 ps | +890.0 ps | +54.4 ps | +768.5 ps | +54.2 ps |
| `rst_n` and `clk_axi_en` in | 555, 500 ps | +109.7 ps | +14.3 ps | +34.4 ps | +14.6 ps |
| data macros to read-data flops | inside | +182.7 ps | +212.1 ps | +134.7 ps | +212.8 ps |
| alias loop from the reverse-index macros | inside | +98.1 ps | +208.4 ps | +46.6 ps | +201.3 ps |
| store merge into the data macros | inside | +294.8 ps | +215.4 ps | +203.4 ps | +212.8 ps |
| forward leg, entries to load-data flops | inside | none | none | +416.2 ps | +25.9 ps |

The block's worst paths lie outside these classes in two places: the base's
worst hold, +10.2 ps, is a scan path between two registers of the
`ALIAS_MOVES` counter, and the production layout's worst setup at 1 GHz,
+20.5 ps, is the carry of the `SAME_SET_STALLS` counter from bit 1 to bit 31.

Among the classes the LSU request into a tag macro's pins binds in both
layouts. It carries the hold padding for the macros' 50 ps address hold at
FF against the port's 0 ps hold budget, and in the production layout the tag
macros' clock, as a port's check takes it, arrives 34.6 to 36.4 ps before the
registers' mean at SS and 11.9 to 14.3 ps after it at FF, so the padding that
hold needs costs setup. The kit's delay cells were tried for that padding
and spend more setup for each picosecond of hold than the buffers do (run
G3). At 1 GHz every class of the production layout keeps at least +20 ps of
setup and +5 ps of hold, the project's target for a metal-only fix.

The ECO drill took a late fix of the register block, a new register on
`clk_axi` and three gates, through `make metal-eco` with four spares of one
cluster, on the base layout of S11 (run D1) and again on that of S20 (run
D3): six cells rewired, nine nets routed again and no other wire moved.
Sign-off's `[frozen]` check kept the base layers, pins, pin order and
outline, its timing, routing and electrical checks passed with the block's
worst setup and hold unchanged, the new netlist was proved equal to the
changed RTL, and the testbench passed on it. A change that moves and adds a
cell was refused with no layout written. Run D2 records a drill on the
production layout of release 1.2, whose fix the RTL now holds; it has no
make target.

The die is 65,875 um2 and the core 63,549 um2. The design has one level, so
flat timing across a hierarchy does not apply.

### The compact layout beside the production layout

From run S20, the global route of each layout's own build and the own
scripts; the busiest bins are of the global route's guides over raw tracks,
before straps (`scripts/congestion_image.py`).

| figure | production | compact |
|---|---|---|
| die | 359.856 x 183.060 um, 65,875 um2 | 336.258 x 170.100 um, 57,197 um2, 8,677 um2 (13.2%) less |
| utilization | 52.26% | 60.22% |
| data channels | 10.962 um | 8.046 um |
| global route overflow | 1 gcell edge by 1 track | 2 gcell edges by 1 track each |
| busiest bin in the data channels, M2 to M7 | 50%, 89%, 49%, 72%, 52%, 80% | 60%, 92%, 59%, 82%, 57%, 91% |
| busiest bin over the data macros, M5 to M7 (M1 to M4 blocked) | 69%, 70%, 77% | 71%, 75%, 86% |
| busiest bin over the tag macros, M5 to M7 | 29%, 74%, 40% | 35%, 70%, 35% |
| signal wire | 720,588 um | 714,460 um |
| power at 1 GHz, 900 MHz | 178.83 mW, 161.27 mW | 178.24 mW, 160.74 mW |
| IR drop VDD, VSS at 1 GHz | 1.74%, 1.88% | 1.84%, 2.36% |
| IR drop VDD, VSS at 900 MHz | 1.57%, 1.69% | 1.66%, 2.13% |
| `clk` skew, insertion delay | 28.4 ps, 251.1 ps | 38.4 ps, 254.1 ps |
| tag macros' late clock arrival against the registers' late mean, SS and FF | -2.8 to -5.1 ps, -4.8 to -7.2 ps | +4.7 to +5.9 ps, -0.1 to +1.2 ps |
| tag macros' clock as a port's check takes it, SS and FF | -34.6 to -36.4 ps, +11.9 to +14.3 ps | -26.8 to -27.7 ps, +19.2 to +20.4 ps |
| spares | 1,562 in 122 clusters, 3.05%; 34 in a bin, 3 away from logic | 1,499 in 117 clusters, 2.95%; 37 in a bin, 4 away from logic |
| instances | 53,109 | 52,504 |
| setup at SS, 1 GHz and 900 MHz | +20.5 ps, +64.3 ps | +14.3 ps, +53.3 ps |
| hold at FF | +6.5 ps | +10.4 ps |

![congestion of the compact layout's global route, run S20](runs/images/s20_compact_congestion.png)

The worst slack of each class on the compact layout, at SS for setup at
1 GHz and 900 MHz and at FF for hold (`make worst-paths REVISION=compact`,
excerpts in runs/figures/compact/):

| class | setup, 1 GHz | setup, 900 MHz | hold |
|---|---|---|---|
| LSU request in, to the macro pins | +14.3 ps | +53.3 ps | +10.4 ps |
| load data out | +86.2 ps | +125.2 ps | +64.2 ps |
| data TLB page in | +37.9 ps | +93.9 ps | +22.4 ps |
| L2 fill in | +62.5 ps | +129.5 ps | +18.6 ps |
| L2 miss and eviction out | +148.4 ps | +215.4 ps | +69.0 ps |
| AXI4-Lite in | +568.8 ps | +680.8 ps | +26.5 ps |
| AXI4-Lite out | +779.4 ps | +891.4 ps | +54.4 ps |
| `rst_n` and `clk_axi_en` in | +31.7 ps | +87.7 ps | +30.4 ps |
| data macros to read-data flops | +148.0 ps | +259.0 ps | +203.4 ps |
| alias loop from the reverse-index macros | +44.5 ps | +155.5 ps | +197.8 ps |
| store merge into the data macros | +209.9 ps | +320.9 ps | +210.5 ps |
| forward leg, entries to load-data flops | +345.9 ps | +456.9 ps | +32.4 ps |
| `clk` to `clk_axi`, `clk_axi` to `clk` | +466.6, +141.0 ps | +577.6, +252.0 ps | +15.1, +36.8 ps |

Every class of the compact layout meets the project's target for a
metal-only fix at 1 GHz (+20 ps of setup, +5 ps of hold) but the LSU request
into the macro pins, which keeps +14.3 ps of setup with +10.4 ps of hold.
The production layout meets it in every class.

## Building and testing

The project needs the sign-off command `signoff` (1.6d), which is the
project's sign-off and is not part of this repository; the synthesis tool,
the router, the simulator and the equivalence checker named in
tools/README.rst; OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, OpenSTA and KLayout. `make model` also needs the Debian
package rumur, `make proofs` SymbiYosys with Yosys, and the layout pictures
ImageMagick. Every command runs from the repository's root and writes below
`build/`. `REVISION=base` (the default), `REVISION=restart` or
`REVISION=compact` selects the revision: the base builds in `build/` at
900 MHz, the restart (the production layout) in `build/restart/` and the
compact layout in `build/compact/`, both at 1 GHz, from the same scripts.

The test command, which CI runs through `.ci/run`, is `make test`.

| command | result |
|---|---|
| `make test` | the design checks, testbench, coverage and mutants of the base, and the restart's design checks and testbench at 900 MHz and at 1 GHz |
| `make synth` | gate netlist in `build/synth/`, with its cell count |
| `make early-synth` | the constraints checked on the netlist in every mode |
| `make equivalence-check` | equivalence of the netlist with the RTL |
| `make ci-flow` | the flow through global placement, with its constraints, equivalence, floorplan, supply-point and reset checks |
| `make floorplan`, `place`, `cts`, `route`, `finish`, `eco` | the layout stages, each saved as a database and a DEF in `build/flow/` |
| `make checks CHECK_STAGE=eco`, `make check-layout` | the project's own checks of the routed layout, the spare cells among them (scripts/README.rst) |
| `make worst-paths CHECK_STAGE=eco` | the worst path of each class at SS and FF, on sign-off's extraction, with an excerpt of each path in `runs/figures/` |
| `make views` | hand-off views of the finished layout in `build/views/REVISION/` (doc/integration.rst) |
| `make metal-eco ECO_CHANGE=DIR` | a metal-only change (`DIR/change.tcl`) applied to the revision's released layout, or to `ECO_START`, in `build/metal-eco/` |
| `make eco-drill`, `make eco-drill-bad` | the ECO drill on the base's layout, judged by equivalence, sign-off's frozen and timing checks and the testbench, and the drill that the stage must refuse (runs D1 and D3) |
| `make docs`, `make check-docs` | the pin tables of the integration notes, written from and checked against the pin table |
| `make docs-compact`, `make check-docs-compact` | the compact layout's pin tables of the integration notes, written from and checked against its floorplan |
| `make check-axi-enable` | the RTL's check of the `clk_axi_en` rule, silent on the legal pattern and seen to fire on a held enable |
| `make model` | the protocol models, outside CI |
| `make proofs` | the unit proofs of the mutant survivors, outside CI |
| `make signoff` | the three layouts rebuilt from scratch to GDS through the ECO, the whole sign-off run of the base and of the production and compact layouts at both grades, the own checks, the worst paths and the views of each; `SIGNOFF_FLAGS=--release` for a release, `SIGNOFF_JOBS` for the sign-off's parallel checks |

A stage is redone only when the content of its inputs changes, not their
dates. `THREADS` (default 4) sets the threads of every tool; the recorded
layouts were built at `THREADS=8`, and another count gives another layout. CI runs
`.ci/run`, which installs what it needs and then runs `make test`,
`make check-docs`, `make check-axi-enable`, `make ci-flow` and, for the
compact layout, its floorplan's supply points and pin tables
(`make check-power-sources REVISION=compact`, `make check-docs-compact`).

Constraints are in `constraints/`, one file for each mode (`func` and
`shift`); `func` holds both grades in one table and reads the grade from
`L1D_GRADE`, which the Makefile sets for each revision and each sign-off
configuration for itself. The layout's scripts and settings are in `flow/`, and everything
that names a tool or holds its options is in `tools/`. The runs that decided
the design are recorded in runs/, the reviews of the plan and of the restart
in doc/design_review.rst, and what chip integration needs in
doc/integration.rst.

## Open items and known limits

- The compact layout misses the project's target for a metal-only fix at
  1 GHz (+20 ps of setup in every class) on the LSU request into the tag
  macros, with +14.3 ps of setup and +10.4 ps of hold (S20); the row
  `compact_eco_margin` of signoff/pending holds it. The flow's extraction
  reads that path 7.6 ps better than sign-off's, above the ECO stage's
  +20 ps margin, so the stage leaves it; repairing to +28 ps on the flow's
  extraction, tried once, gave +17.3 ps and +7.5 ps and was not taken. The
  production layout meets the target in every class (+25.3 ps and +6.5 ps on
  the LSU request). A metal-only change of either layout is released for
  1 GHz only when its own sign-off passes at 1 GHz (design review F2 and K3).
- The tag macros' clock tracks the registers' within a few picoseconds at
  both corners in the compact layout, but as a port's check takes it, with
  the 5% derates on each side, it stays about 27 ps early at SS and 20 ps
  late at FF; no buffer of the register leaves' family removes that.
- Global routing leaves one gcell edge one track over its adjusted capacity
  in the base and the production layout and two such edges in the compact
  layout; detailed routing ends with no violation and sign-off's DRC passes
  (S20).
- The compact outline's VSS drop at 1 GHz is 2.36% of the 3% limit, with 24
  VSS pads against 28 in the full outline (S20).
- A spare gate costs 24 to 66 ps on the LSU request path, so a fix there must
  take out a hold buffer in the same change (design review R13). No drill
  exercises that case, and no drill has been run on the production or
  compact layout of S20.
- `clk_axi_en` must be high in every second cycle and never in two cycles
  running; no other pattern is timed. An assertion of the RTL fails in
  simulation when the enable is high two cycles running (`make
  check-axi-enable`, design review F1); it is not in the netlist.
- The base keeps release 1.1's spare placement, in which the register
  block's read data and the event counters count as data (design review R15);
  the production layout's placement counts them as control.
- Stores to clean lines run at 50% throughput, and misses are answered RETRY
  rather than stalled, as the interface states.
- Power, IR drop and the timing through the SRAM macros rest on the macros'
  typical-only model and are estimates.
- The restart revision waits for the core team's approval of the changed
  replay protocol (the forwarded response and the LSU id rule).
