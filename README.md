# Wulfenite-L1D

Wulfenite-L1D is the 64 KB level-one data cache of one application core: four
ways of 256 sets with 64-byte lines, virtually indexed and physically tagged.
A reverse index, kept by physical address, finds an alias of a missing line in
another page color and moves it, so that one physical line is never cached
twice. The block holds 24 SRAM macros (4 tag, 16 data, 4 reverse index) and is
implemented flat in ASAP7 at 900 MHz as the level `wulfenite_l1d`. The ports
and registers are specified in doc/interface.rst, and the design in
doc/specification.rst.

![routed restart revision, run S7 layout L3](runs/images/s7_restart_routed.png)

The block is taped out in two revisions that share one outline and one pin
placement: the base revision for the first stepping and the restart revision
(`EARLY_RESTART` = 1, the top built with `L1D_EARLY_RESTART` defined as 1)
for the production stepping. The restart forwards the critical word of a
fill to a waiting load through four pending-load entries. It changes no port
(`lsu_resp_forward` is a port of both, 0 in the base) but changes the LSU
protocol, so it ships only once the core team has approved the replay change
(doc/integration.rst).

**Both revisions are signed off.** The base gave SIGNOFF PASS in run S8 and
the restart in run S9 (29 checks passed each, the restart's outline, pins and
pin order equal to the base's by its `[frozen]` check), both built from
commit 4285173's RTL and layout scripts, and the project's own checks passed on
both layouts. **Release 1.0 is commit db5c948 (tag `v1.0`)**: `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of it (run S10) gave SIGNOFF
PASS for the base (30 passed) and the restart (31 passed, frozen outline and
pins included), with every figure equal to S8 and S9 by the record check, and
every own check, worst-path report and view passed on both. Nothing stands in
signoff/pending. The figures below come from commit 4285173's RTL and layout
scripts, which db5c948 carries unchanged.

## Targets and results

"sign-off" is the sign-off command's whole run (S8 for the base, S9 for the
restart), "own script" the project's checks on the same layouts, and "bench"
the testbench on the RTL. The records are in runs/. Power, IR drop and the
paths through the SRAM macros are estimates, since the macros have a
typical-only model.

| target | limit | base (S8) | restart (S9) | from |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.111 ns | +40.5 ps in `func`, +4,442 ps in `shift` | +52.2 ps in `func`, +4,408 ps in `shift` | sign-off |
| hold at FF, every mode | 0 ps slack | +11.0 ps in `func`, +6.2 ps in `shift` | +5.2 ps in `func`, +5.2 ps in `shift` | sign-off |
| AXI4-Lite clock, divided and synchronous | 2.222 ns | timed in `func` | timed in `func` | sign-off |
| scan shift | 10 ns | timed in `shift` | timed in `shift` | sign-off |
| SLVT share of cells | at most 35% | 2.0% | 0.8% | own script |
| instances (placed cells and macros, no taps or fill) | about 48,000 and 52,000 | 47,038 | 49,740 | own script |
| utilization (cells, taps and macros over the core) | 51%, about 52% | 51.07% | 51.68% | own script |
| throughput on hits without bank conflict | 100% | 100% | 100% | bench |
| load-to-use, counting the request cycle | at most 5 cycles | 5 cycles | 5 cycles, 10 for a forwarded load | bench |
| throughput of stores to clean lines | no limit | 50% | 50% | bench |
| static IR drop per rail | at most 3% | 1.69% | 1.70% | sign-off |
| power at TT on the workload | no limit | 160.4 mW (139.2 mW macros) | 160.8 mW (139.2 mW macros) | sign-off |
| outline | about 2:1, fixed | 359.856 x 183.060 um die (1.97:1), core 355.536 x 178.740 um | equal to the base | own script, `[frozen]` |
| pins | LSU and TLB south, L2 north, AXI4-Lite west | every pin from one table | equal to the base | own script, `[frozen]` |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | signals on M2 to M7 | own script |
| clock skew, insertion delay of `clk` | bounded | 32.7 ps, 252.0 ps | 26.2 ps, 264.3 ps | own script |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27, 17 (28, 17 after the test held_paired_location, f3fa163) | 28, 17 | sign-off |
| coverage, lines and branches | 90% each | 99.6%, 99.0% | 99.7%, 99.0% | sign-off |

The worst slack of each port group and path class, from the project's
worst-path script on sign-off's extraction (runs S7 and S8):

| class | budget outside | base setup at SS | base hold at FF | restart setup at SS | restart hold at FF |
|---|---|---|---|---|---|
| LSU request in, to the macro pins | 722 ps | +40.5 ps | +14.0 ps | +52.2 ps | +5.2 ps |
| load data out | 722 ps | +149.2 ps | +55.4 ps | +111.9 ps | +55.5 ps |
| data TLB page in | 555 ps | +41.1 ps | +13.2 ps | +61.9 ps | +11.4 ps |
| L2 fill in | 445 ps | +108.0 ps | +16.4 ps | +74.5 ps | +16.9 ps |
| L2 miss and eviction out | 445 ps | +204.9 ps | +69.2 ps | +160.1 ps | +67.9 ps |
| AXI4-Lite in | 1,110 ps | +640.3 ps | +27.1 ps | +618.4 ps | +26.6 ps |
| AXI4-Lite out | 1,110 ps | +864.2 ps | +56.0 ps | +878.7 ps | +55.5 ps |
| data macros to read-data flops | inside | +263.6 ps | +206.2 ps | +201.6 ps | +213.9 ps |
| alias loop from the reverse-index macros | inside | +96.2 ps | +199.4 ps | +113.9 ps | +204.4 ps |
| forward leg, entries to load-data flops | inside | none | none | +449.1 ps | +25.1 ps |

In both revisions the binding path is the LSU request into the tag macros'
address and chip-enable pins, which has 722 ps of the period outside the
block and the macros' 10% derate inside.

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
| `make checks CHECK_STAGE=eco`, `make check-layout` | the project's own checks of the routed layout (scripts/README.rst) |
| `make worst-paths CHECK_STAGE=eco` | the worst path of each class at SS and FF, on sign-off's extraction |
| `make views` | hand-off views of the finished layout in `build/views/REVISION/` (doc/integration.rst) |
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

- Stores to clean lines run at 50% throughput, and misses are answered RETRY
  rather than stalled, as the interface states.
- Power, IR drop and the timing through the SRAM macros rest on the macros'
  typical-only model and are estimates.
- The restart revision waits for the core team's approval of the changed
  replay protocol (the forwarded response and the LSU id rule).
