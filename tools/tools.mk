SYNTH_EXE ?= gatesyn
OPENROAD_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck

# the simulator, for the project's own netlist checks
include tools/sim.mk

# signoff's port-budget procedures, which the SDC files source where signoff has not loaded them already
SIGNOFF_SDC_HELPER ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
export SIGNOFF_SDC_HELPER

# synthesis: top, sources, Liberty files (macros last), SDC, output folder, cells not to use
synthesize = SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_DEFINES="$(DEFINES)" SYNTH_LIBS="$(3)" SYNTH_SDC=$(4) SYNTH_OUT=$(5) SYNTH_DONT_USE='$(6)' SYNTH_THREADS=$(THREADS) \
	$(SYNTH_EXE) tools/synth.tcl

# equivalence reference of the RTL: top, sources, Liberty files, output file, outputs that the netlist drives otherwise
equiv_reference = $(SYNTH_EXE) ref --top $(1) $(addprefix -D ,$(DEFINES)) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(5)) \
	--threads $(THREADS) --findings $(4).findings -o $(4) $(2)

empty :=
space := $(empty) $(empty)
comma := ,

# equivalence job: top, reference, netlist, Liberty files, stages folder, clocks, held inputs, job file
equiv_job = sed -e 's|@TOP@|$(1)|g' -e 's|@REFERENCE@|$(2)|g' -e 's|@NETLIST@|$(3)|g' \
	-e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(4)))|g' -e 's|@STAGES@|$(5)|g' \
	-e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(6)))|g' -e 's|@CONSTANTS@|$(7)|g' \
	-e 's|@THREADS@|$(THREADS)|g' tools/eqcheck.job.in > $(8)

# equivalence run: folder, job file, log file. The checker refuses linked paths and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
equiv_run = (cd "$$(realpath $(1))" && $(EQUIV_EXE) --config $(2) > $(3) 2>&1)

# router database to DEF and Verilog, which OpenROAD, signoff and the equivalence check read
write_def = DEF_FROM=$(1) DEF_TO=$(2) NETLIST_TO=$(3) $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(THREADS) tools/write_def.tcl

