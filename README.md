# Wulfenite-L1D

Wulfenite-L1D is the 64 KB level-one data cache of one application core: four
ways of 256 sets with 64-byte lines, virtually indexed and physically tagged.
A reverse index, kept by physical address, finds an alias of a missing line in
another page color, so that one physical line is never cached twice. The block
holds 24 SRAM macros and is implemented flat in ASAP7 at 900 MHz. The ports
and registers are specified in doc/interface.rst.

The design is not signed off.

## Targets and results

| target | limit | measured |
|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns | not yet measured |
| AXI4-Lite clock | 2.222 ns | not yet measured |
| LSU request in, load data out | 722 ps each | not yet measured |
| data TLB page in | 555 ps | not yet measured |
| L2 fill in, miss and eviction out | 445 ps | not yet measured |
| AXI4-Lite in and out | 1,110 ps | not yet measured |
| clock uncertainty, setup and hold | 33 ps, 8 ps | in the constraints |
| SLVT share of cells | at most 35% | 2.1% after synthesis |
| instances | about 48,000 | 38,834 cells after synthesis, macros included |
| throughput on hits without bank conflict | 100% | 100% (RTL testbench) |
| load-to-use | at most 5 cycles | 5 cycles (RTL testbench) |
| static IR drop per rail | at most 3% | not yet measured |
| utilization | 51% | not yet measured |

## Building and testing

The flow needs the synthesis tool, the router, the simulator and the
equivalence checker named in tools/README.rst, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and the sign-off command `signoff`.
Every command runs from the repository's root and writes below `build/`.

| command | result |
|---|---|
| `make test` | the design checks, the testbench and its mutants, as CI runs them |
| `make synth` | gate netlist in `build/synth/`, with its cell count |
| `make early-synth` | the constraints checked on the netlist in every mode |
| `make equivalence-check` | equivalence of the netlist with the RTL |
| `make ci-flow` | the flow through global placement, with its constraints, equivalence and floorplan checks, as CI runs it |
| `make floorplan`, `place`, `cts`, `route`, `finish` | the layout stages, each saved as a database and a DEF in `build/flow/` |
| `make checks` | the project's own checks of the finished layout (scripts/README.rst) |
| `make model` | the protocol models, outside CI |
| `make signoff` | a clean rebuild to GDS and the whole sign-off run |

CI runs `.ci/run`, which installs what it needs and then runs `make test` and
`make ci-flow`. A stage is redone only when the content of its inputs changes,
not their dates. `THREADS` (default 4) sets the threads of every tool.

Constraints are in `constraints/`, one file for each mode (`func` and
`shift`). The layout's scripts and settings are in `flow/`, and everything
that names a tool or holds its options is in `tools/`.
