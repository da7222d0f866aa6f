# Wulfenite-L1D

Wulfenite-L1D is the 64 KB level-one data cache of one application core: four
ways of 256 sets with 64-byte lines, virtually indexed and physically tagged.
A reverse index, kept by physical address, finds an alias of a missing line in
another page color and moves it, so that one physical line is never cached
twice. The block holds 24 SRAM macros (4 tag, 16 data, 4 reverse index) and is
implemented flat in ASAP7 as the level `wulfenite_l1d`. The ports and
registers are specified in doc/interface.rst, and the design in
doc/specification.rst.

![routed production layout for 1 GHz, run S14](runs/images/s14_production_1ghz_routed.png)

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
| base | base, first stepping | 900 MHz | `make eco` (release 1.1's layout, unchanged since) | S11 |
| production | restart, production stepping | 1 GHz and 900 MHz, one layout | `make eco REVISION=restart` | S14 (1 GHz), S15 (900 MHz) |
| compact | compact, the production stepping's derivative in a 13% smaller die | 1 GHz and 900 MHz, one layout | `make eco REVISION=compact` | S17 (1 GHz), S18 (900 MHz) |

The compact layout is the production revision's netlist in a 336.258 x
170.100 um die (57,198 um2 against 65,875 um2, 60.0% utilization) for an
eight-core derivative, with the same pins on the same edges in the same
order and the same two grades (section The compact derivative of the
specification).

The production stepping is sold at 1 GHz and, being the same silicon, at
900 MHz: its one layout is synthesized and laid out for 1 GHz and signed off
by signoff/wulfenite_l1d_1ghz.toml and by signoff/wulfenite_l1d_restart.toml.
The constraints hold the period and every port budget of both grades in one
table (`L1D_GRADE`). The base revision taped out at 1.1 and keeps that layout
and its 900 MHz grade.

Both layouts carry spare cells for metal-only changes after tape-out (section
Spare cells and metal-only changes of the specification): 130 clusters with
1,704 spares in the base, and in the production layout 111 clusters with
1,425 spares, placed by the 1 GHz layout's rules so that they crowd the
critical logic less and stand only where there is logic. `make metal-eco`
applies a hand-written change to a released, routed layout using only wires
and vias, and refuses any change that would add, move, resize or remove a
cell.

**Signed off.** The production layout gave SIGNOFF PASS at 1 GHz in run S14
(30 passed, its outline, pins and pin order equal to the base's by its
`[frozen]` check) and at 900 MHz in run S15 (30 passed), and the
project's own checks passed on it. The base gave SIGNOFF PASS in run S11 at
900 MHz and is rebuilt byte for byte by the current scripts. **Release 1.2 is
commit 67320ca**: `make signoff SIGNOFF_FLAGS=--release THREADS=8
SIGNOFF_JOBS=14` from a clean checkout of it (run S16, 6,353 s) gave SIGNOFF
PASS for the base (30 passed), the production layout at 900 MHz (31 passed)
and the same layout at 1 GHz (31 passed, frozen outline and pins included),
built both layouts byte for byte as in S11 and S14, and every own check,
worst-path report and view passed. The drill on the production layout (run
D2) came after 1.2, is not released, and gave SIGNOFF PASS. The compact
layout gave SIGNOFF PASS at 1 GHz in run S17 and at 900 MHz in run S18 (30
passed each, recorded, its pin order equal to the base's by its `[frozen]`
check, die 57,197 um2 and aspect 1.977 within the derivative's goals), and
the project's own checks passed on it. **Release 1.3 is commit 382c8dc**:
the same command from a clean checkout of it (run S19, 9,230 s) gave
SIGNOFF PASS for the base at 900 MHz (30 passed), the production layout at
900 MHz and 1 GHz (31 passed each) and the compact layout at 900 MHz and
1 GHz (31 passed each, its pin order frozen to the base's), built all three
layouts byte for byte as in S11, S14 and S17, and every own check,
worst-path report and view passed. Nothing stands in signoff/pending.

| release | commit | contents | release run |
|---|---|---|---|
| 1.0 | db5c948 | base and restart at 900 MHz, without spare cells | S10 |
| 1.1 | 6647528 | base and restart at 900 MHz, with spare cells | S13 |
| 1.2 | 67320ca | base at 900 MHz (1.1's layout); production layout at 1 GHz and 900 MHz | S16 |
| 1.3 | 382c8dc | base at 900 MHz and production layout at 1 GHz and 900 MHz (1.2's layouts); compact layout at 1 GHz and 900 MHz | S19 |

Each release is `make signoff SIGNOFF_FLAGS=--release THREADS=8` on a clean
checkout of its commit; the tags `v1.0` and `v1.1` mark the same commits in
the repository that made them, but a clone carries no tags, so the commits
above name the releases. The figures below come from S11 (base), S14 and S15
(production) and S17 and S18 (compact), and the production layout's macro
clock arrivals from S19, whose layouts are the same byte for byte.

## Targets and results

"sign-off" is the sign-off command's whole run, "own script" the project's
checks on the same layouts, and "bench" the testbench on the RTL. The records
are in runs/. Power, IR drop and the paths through the SRAM macros are
estimates, since the macros have a typical-only model.

| target | limit | base (S11) | production at 900 MHz (S15) | production at 1 GHz (S14) | from |
|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.111 ns, 1.000 ns at 1 GHz | +33.5 ps in `func`, +4,422 ps in `shift` | +43.4 ps in `func`, +4,478 ps in `shift` | +4.4 ps in `func`, +4,478 ps in `shift` | sign-off |
| hold at FF, every mode | 0 ps slack | +12.4 ps in `func`, +12.4 ps in `shift` | +4.8 ps in `func`, +4.9 ps in `shift` | +4.8 ps in `func`, +4.9 ps in `shift` | sign-off |
| AXI4-Lite clock, divided and synchronous | 2.222 ns, 2.000 ns at 1 GHz | timed in `func` | timed in `func` | timed in `func` | sign-off |
| scan shift | 10 ns | timed in `shift` | timed in `shift` | timed in `shift` | sign-off |
| SLVT share of cells | at most 35% | 1.1% | 4.4% | 4.4% | own script |
| instances (placed cells and macros, no taps or fill) | about 48,000 and 52,000 | 48,779, of which 1,964 spare and tie cells | 51,341, of which 1,647 | as at 900 MHz | own script |
| utilization (cells, taps and macros over the core) | 51%, about 52% | 51.44% | 51.95% | as at 900 MHz | own script |
| spare cells, share of the logic cells | 2% to 5% | 1,704 in 130 clusters, 3.64% | 1,425 in 111 clusters, 2.87% | as at 900 MHz | own script |
| nearest spare of each kind from any control-unit cell | at most 45 um, 70 um for the clock gate | 15.1 um, 43.2 um | 26.6 um, 48.0 um | as at 900 MHz | own script |
| spares in one 10 x 20 um bin, clusters away from logic | at most 40 and 5 in the 1 GHz layout | 64, 28 (figures only) | 35, 3 | as at 900 MHz | own script |
| throughput on hits without bank conflict | 100% | 100% | 100% | 100% | bench |
| load-to-use, counting the request cycle | at most 5 cycles | 5 cycles | 5 cycles, 10 for a forwarded load | 5 cycles, 10 for a forwarded load | bench |
| throughput of stores to clean lines | no limit | 50% | 50% | 50% | bench |
| static IR drop per rail | at most 3% | 1.70% | 1.69% | 1.88% | sign-off |
| power at TT on the workload | no limit | 160.3 mW (139.2 mW macros) | 160.8 mW (139.3 mW macros) | 178.3 mW (154.4 mW macros) | sign-off |
| outline | about 2:1, fixed | 359.856 x 183.060 um die (1.97:1), core 355.536 x 178.740 um | equal to the base | equal to the base | own script, `[frozen]` |
| pins | LSU and TLB south, L2 north, AXI4-Lite west | every pin from one table | equal to the base | equal to the base | own script, `[frozen]` |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | signals on M2 to M7 | signals on M2 to M7 | own script |
| clock skew, insertion delay of `clk` | bounded | 29.3 ps, 257.8 ps | 40.1 ps, 265.3 ps | as at 900 MHz | own script |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 17 | 29, 17 | 29, 17 | sign-off |
| coverage, lines and branches | 90% each | 99.6%, 99.0% | 99.7%, 99.0% | 99.7%, 99.0% | sign-off |

The worst slack of each path class, from `make worst-paths` on sign-off's
extraction (runs S11 and S14; an excerpt of each path is in
runs/figures/worst_paths_SS.txt and worst_paths_FF.txt, and at 1 GHz in
runs/figures/restart/):

| class | budget outside, 900 MHz and 1 GHz | base setup at SS | base hold at FF | production setup at SS, 1 GHz | production hold at FF |
|---|---|---|---|---|---|
| LSU request in, to the macro pins | 722, 650 ps | +33.5 ps | +12.7 ps | +4.4 ps | +4.8 ps |
| load data out | 722, 650 ps | +154.3 ps | +51.7 ps | +90.0 ps | +55.4 ps |
| data TLB page in | 555, 500 ps | +40.1 ps | +15.9 ps | +36.5 ps | +21.1 ps |
| L2 fill in | 445, 401 ps | +88.8 ps | +18.6 ps | +76.7 ps | +14.2 ps |
| L2 miss and eviction out | 445, 401 ps | +160.5 ps | +68.5 ps | +140.3 ps | +68.8 ps |
| AXI4-Lite in | 1,110, 1,000 ps | +650.1 ps | +30.2 ps | +547.5 ps | +30.4 ps |
| AXI4-Lite out | 1,110, 1,000 ps | +870.3 ps | +56.7 ps | +782.7 ps | +54.5 ps |
| `rst_n` and `clk_axi_en` in | 555, 500 ps | +53.7 ps | +20.4 ps | +41.1 ps | +25.6 ps |
| data macros to read-data flops | inside | +199.9 ps | +207.1 ps | +169.9 ps | +209.3 ps |
| alias loop from the reverse-index macros | inside | +85.1 ps | +206.9 ps | +59.0 ps | +198.2 ps |
| store merge into the data macros | inside | +331.7 ps | +211.0 ps | +224.5 ps | +212.2 ps |
| forward leg, entries to load-data flops | inside | none | none | +399.9 ps | +16.4 ps |

(The base's figures of these two classes come from the release run S16,
which built the base byte for byte as S11.)

In both layouts the binding path is the LSU request into a tag macro's
address pin. It carries the hold padding for the macros' 50 ps address hold
at FF against the port's 0 ps hold budget, and at 1 GHz the tag macros'
clock arrives 25 ps after the registers' mean at FF and 37 ps before it at
SS, so the padding that hold needs leaves a few picoseconds of setup (run
S14). The kit's delay cells were tried for that padding and spend more setup
for each picosecond of hold than the buffers do (run G3).

The ECO drill (run D1) took a late fix of the register block, a new register
on `clk_axi` and three gates, through `make metal-eco` on the base layout of
S11 with four spares of one cluster: six cells rewired, nine nets routed
again and no other wire moved. Sign-off's `[frozen]` check kept the base
layers, pins, pin order and outline, its timing, routing and electrical
checks passed with the block's worst setup and hold unchanged, the new
netlist was proved equal to the changed RTL, and the testbench passed on it.
A change that moves and adds a cell was refused with no layout written.
The drill on the production layout (run D2, after release 1.2) took a
`FLUSH` status fix, two gates and a buffer of the nearest clusters and one
pin rewired, through the same stage at 1 GHz and got the whole sign-off run
on its own configuration: SIGNOFF PASS (29 passed, DRC and LVS included),
with the block's setup and hold unchanged (+4.5 and +4.8 ps). The testbench
passes on the changed RTL but never reads `FLUSH` in the case the fix
changes, so only equivalence against the released netlist shows the change.

The die is 65,875 um2 and the core 63,549 um2. The design has one level, so
flat timing across a hierarchy does not apply.

### The compact layout beside the production layout

From runs S14 and S15 (production) and S17 and S18 (compact), the global
route of each layout's own build and the own scripts; the busiest bins are
of the global route's guides over raw tracks, before straps
(`scripts/congestion_image.py`).

| figure | production | compact |
|---|---|---|
| die | 359.856 x 183.060 um, 65,875 um2 | 336.258 x 170.100 um, 57,197 um2, 8,677 um2 (13.2%) less |
| utilization | 51.95% | 59.99% |
| data channels | 10.962 um | 8.046 um |
| global route overflow | 0 | 1 gcell edge by 1 track, at the tag cluster's corner |
| busiest bin in the data channels, M2 to M7 | 54%, 90%, 61%, 84%, 71%, 88% | 49%, 91%, 48%, 86%, 54%, 85% |
| busiest bin over the data macros, M5 to M7 (M1 to M4 blocked) | 68%, 86%, 72% | 70%, 79%, 83% |
| busiest bin over the tag macros, M5 to M7 | 32%, 69%, 42% | 40%, 82%, 36% |
| signal wire | 696,680 um | 699,829 um |
| power at 1 GHz, 900 MHz | 178.30 mW, 160.8 mW | 178.35 mW, 160.84 mW |
| IR drop VDD, VSS at 1 GHz | 1.74%, 1.88% | 1.84%, 2.47% |
| IR drop VDD, VSS at 900 MHz | 1.57%, 1.69% | 1.66%, 2.23% |
| `clk` skew, insertion delay | 40.1 ps, 265.3 ps | 28.9 ps, 258.6 ps |
| tag macros' late clock arrival against the registers' late mean, SS and FF | -5.1 to +3.7 ps, -7.1 to +5.4 ps (S19) | +4.0 to +5.5 ps, -0.8 to +0.9 ps |
| tag macros' clock as a port's check takes it, SS and FF | -30.3 to -37.5 ps, +13.0 to +25.4 ps (S19) | -27.9 to -29.2 ps, +18.8 to +20.5 ps |
| spares | 1,425 in 111 clusters, 2.87%; 35 in a bin, 3 away from logic | 1,442 in 113 clusters, 2.87%; 37 in a bin, 0 away from logic |
| instances | 51,341 | 51,950 |
| setup at SS, 1 GHz and 900 MHz | +4.4 ps, +43.4 ps | +24.2 ps, +63.2 ps |
| hold at FF | +4.8 ps | +5.6 ps |

The worst slack of each class on the compact layout, at SS for setup at
1 GHz and 900 MHz and at FF for hold (`make worst-paths REVISION=compact`,
excerpts in runs/figures/compact/):

| class | setup, 1 GHz | setup, 900 MHz | hold |
|---|---|---|---|
| LSU request in, to the macro pins | +24.2 ps | +63.2 ps | +6.8 ps |
| load data out | +96.1 ps | +135.1 ps | +56.6 ps |
| data TLB page in | +35.6 ps | +91.6 ps | +15.6 ps |
| L2 fill in | +74.4 ps | +141.4 ps | +5.6 ps |
| L2 miss and eviction out | +161.4 ps | +228.4 ps | +66.5 ps |
| AXI4-Lite in | +550.7 ps | +662.7 ps | +28.2 ps |
| AXI4-Lite out | +762.9 ps | +874.9 ps | +56.2 ps |
| `rst_n` and `clk_axi_en` in | +47.0 ps | +103.0 ps | +18.9 ps |
| data macros to read-data flops | +131.1 ps | +242.1 ps | +207.6 ps |
| alias loop from the reverse-index macros | +47.2 ps | +158.2 ps | +201.3 ps |
| store merge into the data macros | +201.2 ps | +312.2 ps | +207.6 ps |
| forward leg, entries to load-data flops | +388.9 ps | +499.9 ps | +23.8 ps |
| `clk` to `clk_axi`, `clk_axi` to `clk` | +447.9, +195.8 ps | +558.9, +306.8 ps | +13.0, +34.4 ps |

Every class meets the project's target for a metal-only fix at 1 GHz (+20
ps of setup, +5 ps of hold), which the production layout misses on the LSU
request.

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
| `make eco-drill`, `make eco-drill REVISION=restart`, `make eco-drill-bad` | the ECO drill on the base's layout and on the production layout at 1 GHz, judged by equivalence, sign-off's frozen and timing checks and the testbench, and the drill that the stage must refuse (runs D1 and D2) |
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

- The production layout closes 1 GHz with +4.4 ps of setup and +4.8 ps of
  hold, both on the LSU request into the tag macros, so a metal-only change
  on that path cannot be released for the 1 GHz grade; the specification
  releases such a change for 900 MHz alone unless its own sign-off passes at
  1 GHz (design review F2, open for the production layout). The alias loop
  keeps +59.0 ps, enough for one spare gate beside its net. The compact
  layout meets the project's target for such a change at 1 GHz, every class
  with +20 ps of setup and +5 ps of hold, but only by 4.2 ps and 0.6 ps
  (S17); a spare gate on an unpadded path still needs its own sign-off at
  1 GHz (design review K3).
- The tag macros' clock tracks the registers' within a few picoseconds at
  both corners in the compact layout, but as a port's check takes it, with
  the 5% derates on each side, it stays about 28 ps early at SS and 20 ps
  late at FF; no buffer of the register leaves' family removes that.
- The compact layout's global route leaves one gcell edge one track over its
  adjusted capacity at the tag cluster's north-east corner, with free tracks
  there; detailed routing ends with no violation (runs K2, K3).
- The compact outline's VSS drop at 1 GHz is 2.47% of the 3% limit, with 24
  VSS pads against 28 in the full outline (S17).
- A spare gate costs 24 to 66 ps on the LSU request path, so a fix there must
  take out a hold buffer in the same change (design review R13). No drill
  exercises that case.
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
