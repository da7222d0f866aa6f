# Wulfenite-L1D

Wulfenite-L1D is the 64 KB level-one data cache of one application core: four
ways of 256 sets with 64-byte lines, virtually indexed and physically tagged.
A reverse index, kept by physical address, finds an alias of a missing line in
another page color and moves it, so that one physical line is never cached
twice. The block holds 24 SRAM macros (4 tag, 16 data, 4 reverse index) and is
implemented flat in ASAP7 at 900 MHz as the level `wulfenite_l1d`. The ports
and registers are specified in doc/interface.rst, and the design in
doc/specification.rst.

![routed base revision, runs S3 and S5](runs/images/s3_routed.png)

**The base revision is signed off.** `make signoff` from a clean checkout of
commit 8dde3d0 (run S5) gave SIGNOFF PASS, with 29 checks passed and the
recorded figures matched, and every one of the project's own checks passed,
the instance count included (46,762 against the planned 48,000). Nothing
stands in signoff/pending. The restart revision (early restart,
`EARLY_RESTART = 1`) has RTL and its forwarded-response pin in the base pin
table, but no testbench run, layout or sign-off configuration yet, so it is
not signed off.

The RTL was frozen at commit 5931372. Later changes to rtl/ name the report,
review or failing test that calls for them: the forwarded-response flag
(`lsu_resp_forward`) and `LINE_BUFFERS` = 4, both in the commits that made
them.

## Targets and results

Figures of the base revision. "sign-off" is the whole run S5 of
`make signoff` on a clean checkout of commit 8dde3d0, "own script" the
project's checks on the same layout in S5, and "bench" the testbench on the
RTL. The records are in runs/. The mutant check catches 27 of 30 mutants and
17 of 20 control mutants, and the six survivors are explained in the
specification's verification section.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.111 ns | +44.6 ps slack at SS in `func`, +4,422 ps in `shift` | sign-off |
| hold at FF, every mode | 0 ps slack | +8.5 ps in `func`, +8.42 ps in `shift`, at FF | sign-off |
| AXI4-Lite clock, divided and synchronous | 2.222 ns | timed in `func` | sign-off |
| scan shift | 10 ns | timed in `shift` | sign-off |
| LSU request in, load data out | 722 ps each | in the constraints, met | sign-off |
| data TLB page in | 555 ps | in the constraints, met | sign-off |
| L2 fill in, miss and eviction out | 445 ps | in the constraints, met | sign-off |
| AXI4-Lite in and out | 1,110 ps | in the constraints, met | sign-off |
| clock uncertainty, setup and hold | 33 ps, 8 ps | in the constraints | sign-off |
| SLVT share of cells | at most 35% | 3.1% | own script |
| instances (placed cells and macros, no taps or fill) | about 48,000 | 46,762 | own script |
| throughput on hits without bank conflict | 100% | 100% | bench |
| load-to-use, counting the request cycle | at most 5 cycles | 5 cycles | bench |
| throughput of stores to clean lines | no limit | 50% | bench |
| static IR drop per rail | at most 3% | 1.96% (estimate: typical-only SRAM model) | sign-off |
| utilization (cells, taps and macros over the core) | 51% | 51.02% | own script |
| outline | about 2:1, fixed | 359.856 x 183.060 um die (1.97:1), core 355.536 x 178.740 um | own script |
| pins | LSU and TLB south, L2 north, AXI4-Lite west | every pin from one table | own script |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | own script |
| clock skew, insertion delay of `clk` | bounded | 23.9 ps skew, 252.9 ps insertion | own script |

The die is 65,875 um2 and the core 63,549 um2. The design has one level, so
flat timing across a hierarchy does not apply.

## Building and testing

The project needs the sign-off command `signoff`, which is the project's
sign-off and is not part of this repository, the synthesis tool, the router,
the simulator and the equivalence checker named in tools/README.rst,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and
KLayout. `make model` also needs the Debian package rumur, and the layout
pictures ImageMagick. Every command runs from the repository's root and
writes below `build/`.

The test command, which CI runs through `.ci/run`, is `make test`.

| command | result |
|---|---|
| `make test` | the design checks, the testbench and its mutants |
| `make synth` | gate netlist in `build/synth/`, with its cell count |
| `make early-synth` | the constraints checked on the netlist in every mode |
| `make equivalence-check` | equivalence of the netlist with the RTL |
| `make ci-flow` | the flow through global placement, with its constraints, equivalence, floorplan and reset checks |
| `make floorplan`, `place`, `cts`, `route`, `finish`, `eco` | the layout stages, each saved as a database and a DEF in `build/flow/` |
| `make checks CHECK_STAGE=eco`, `make check-layout` | the project's own checks of the routed layout (scripts/README.rst) |
| `make model` | the protocol models, outside CI |
| `make signoff` | a clean rebuild to GDS through the ECO, the whole sign-off run and the own checks |

`make signoff` took 56 minutes (run S5) on this machine with `THREADS=6`. CI runs
`.ci/run`, which installs what it needs and then runs `make test` and
`make ci-flow`, in about 20 minutes. A stage is redone only when the content
of its inputs changes, not their dates. `THREADS` (default 4) sets the
threads of every tool.

Constraints are in `constraints/`, one file for each mode (`func` and
`shift`). The layout's scripts and settings are in `flow/`, and everything
that names a tool or holds its options is in `tools/`. The runs that decided
the design are recorded in runs/, and the plan's review in
doc/design_review.rst.
