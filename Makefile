TOP := wulfenite_l1d
THREADS ?= 4
BUILD := build

# revision: base (first stepping), restart (early restart, production stepping) or compact (the production
# stepping's derivative in a smaller outline), each with its own design description, sign-off configuration
# and build folder; the base keeps the folders it was signed off in. GRADE is the speed grade that the
# revision is synthesized and laid out for; the restart's and the compact's layouts are each signed off at
# both grades, 1 GHz and 900 MHz. LAYOUT names the floorplan and placement rules.
REVISION ?= base
ifeq ($(REVISION),base)
DESIGN_JSON := design.json
GRADE := 900mhz
LAYOUT := base
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_GRADES :=
SIGNOFF_LAYOUT := $(SIGNOFF_CONFIG)
REVISION_DIR := $(BUILD)
CHECK_FIGURES ?= runs/figures
CHECK_PLANNED := 48000
CHECK_LAYOUT_UTILIZATION := 50 52
POWER_SOURCES := signoff/$(TOP).power.toml
else ifeq ($(REVISION),restart)
DESIGN_JSON := design_restart.json
GRADE := 1ghz
LAYOUT := production
SIGNOFF_CONFIG := signoff/$(TOP)_restart.toml
SIGNOFF_GRADES := signoff/$(TOP)_1ghz.toml
SIGNOFF_LAYOUT := signoff/$(TOP)_1ghz.toml
REVISION_DIR := $(BUILD)/restart
CHECK_FIGURES ?= runs/figures/restart
CHECK_PLANNED := 52000
CHECK_LAYOUT_UTILIZATION := 51 53
POWER_SOURCES := signoff/$(TOP).power.toml
else ifeq ($(REVISION),compact)
DESIGN_JSON := design_restart.json
GRADE := 1ghz
LAYOUT := compact
SIGNOFF_CONFIG := signoff/$(TOP)_compact.toml
SIGNOFF_GRADES := signoff/$(TOP)_compact_1ghz.toml
SIGNOFF_LAYOUT := signoff/$(TOP)_compact_1ghz.toml
REVISION_DIR := $(BUILD)/compact
CHECK_FIGURES ?= runs/figures/compact
CHECK_PLANNED := 52000
CHECK_LAYOUT_UTILIZATION := 59 61
POWER_SOURCES := signoff/$(TOP)_compact.power.toml
# the die that the pin table was written for, the base's, which flow/config.mk names for the pin script
CHECK_PIN_TABLE_DIE := 359.856 183.060
else
$(error REVISION is base, restart or compact)
endif
CHECKS_DIR := $(REVISION_DIR)/checks
export CHECK_PLANNED

# The constraints read the grade from L1D_GRADE: synthesis, the flow and the own checks take the revision's.
# Sign-off takes it from its configuration alone, so it runs without this make's.
export L1D_GRADE := $(GRADE)
export L1D_LAYOUT := $(LAYOUT)
SIGNOFF := env -u L1D_GRADE signoff
# parallel checks of a whole sign-off run; the flow's thread count stays THREADS, so that layouts repeat
SIGNOFF_JOBS ?= $(THREADS)

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: signoff-revision check-power-sources
.PHONY: all test synth early-synth equivalence-check synth_db floorplan globalplace place cts route finish eco \
	early-place equivalence-place check-floorplan check-layout ci-flow signoff clean FORCE

all: synth

# sources and macro definitions, as the design description lists them
RTL := $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))')
FUNC_SDC := constraints/func.sdc

# slow corner, every threshold; the macros come last because their Liberty is in ns
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
THRESHOLDS := LVT SLVT RVT
CELL_LIB_NAMES := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_LIBS := $(foreach vt,$(THRESHOLDS),$(foreach name,$(CELL_LIB_NAMES),$(PLATFORM_LIB)/asap7sc7p5t_$(subst %,$(vt),$(name))))
MACRO_LIBS := $(PLATFORM_LIB)/fakeram7_256x34.lib $(PLATFORM_LIB)/fakeram_256x128.lib
SYNTH_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)

# DFFHQx4 has no scan twin, and the scan flops go in after the floorplan
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# A stamp is rewritten only when the content of its prerequisites, or the words given, change, so that
# the stage behind it is redone only then and never on a mere change of date.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# design checks, testbench, coverage and mutants, which need only the sources, and the restart's bench at
# each grade
test:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/test -j $(THREADS)
	$(SIGNOFF) run signoff/$(TOP)_restart.toml --only design,bench --out $(BUILD)/ci/test-restart -j $(THREADS)
	$(SIGNOFF) run signoff/$(TOP)_1ghz.toml --only design,bench --out $(BUILD)/ci/test-1ghz -j $(THREADS)

# synthesis
SYNTH_DIR := $(REVISION_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: $(RTL) $(FUNC_SDC) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk FORCE
	$(call content_stamp,$(SYNTH_LIBS) $(DONT_USE) $(DEFINES) $(GRADE))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@$(call synthesize,$(TOP),$(RTL),$(SYNTH_LIBS),$(FUNC_SDC),$(SYNTH_DIR),$(DONT_USE)) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; false; }

synth: $(NETLIST)
	@cat $(SYNTH_DIR)/figures.txt

early-synth: $(NETLIST)
	$(SIGNOFF) run $(SIGNOFF_LAYOUT) --early $(NETLIST) --out $(SYNTH_DIR)/early -j $(THREADS)

# equivalence of a netlist with the RTL; scan_out is taken off both, since the chains drive it only in the layout
EQUIV_DROP := scan_out
EQUIV_CLOCKS := clk
EQUIV_HOLD := scan_en: 0

# folder, netlist, stages folder or nothing
define equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "equivalence of $(2) with the RTL, log in $(1)/run.log"
	@$(call equiv_reference,$(TOP),$(RTL),$(SYNTH_LIBS),$(1)/in/reference.v,$(EQUIV_DROP)) > $(1)/reference.log 2>&1 \
		|| { tail -n 30 $(1)/reference.log; false; }
	@tclsh tools/drop_outputs.tcl $(2) $(1)/in/netlist.v $(EQUIV_DROP)
	@$(if $(3),cp -r $(3) $(1)/in/stages)
	@$(call equiv_job,$(TOP),in/reference.v,in/netlist.v,$(SYNTH_LIBS),$(if $(3),in/stages),$(EQUIV_CLOCKS),$(EQUIV_HOLD),$(1)/job.yaml)
	@$(call equiv_run,$(1),job.yaml,run.log); status=$$?; tail -n 1 $(1)/run.log; exit $$status
endef

equivalence-check: $(NETLIST)
	$(call equivalence,$(SYNTH_DIR)/equivalence,$(NETLIST),$(SYNTH_DIR)/stages)

# layout, by OpenROAD-flow-scripts on the router
LAYOUT_DIR := $(REVISION_DIR)/flow
FLOW_WORK := $(CURDIR)/$(LAYOUT_DIR)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_STAMPS := $(LAYOUT_DIR)/stamps
# Settings given on this make's command line would override the flow's own, so they are not passed on. A make
# below that needs one gets it by name.
MAKEOVERRIDES :=
flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

FLOW_COMMON := flow/config.mk flow/parasitics.tcl $(FUNC_SDC) tools/tools.mk tools/write_def.tcl
PLACE_FILES := $(wildcard flow/scan_stitch.tcl flow/scan_enable.tcl flow/place*.tcl)
CTS_FILES := $(wildcard flow/cts*.tcl)
ROUTE_FILES := $(wildcard flow/route*.tcl flow/grt*.tcl flow/fill*.tcl)
FINISH_FILES := $(wildcard flow/finish*.tcl)
ECO_FILES := $(wildcard flow/eco*.tcl)
METAL_ECO_FILES := $(wildcard flow/metal_eco*.tcl)
FLOORPLAN_FILES := $(filter-out $(FLOW_COMMON) $(PLACE_FILES) $(CTS_FILES) $(ROUTE_FILES) $(FINISH_FILES) $(ECO_FILES) \
	$(METAL_ECO_FILES),$(wildcard flow/*))

# The netlist and SDC enter the flow in place of its own synthesis. The synthesis stages go with the netlist,
# since they guide the equivalence check of every later netlist of the flow.
$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	@mkdir -p $(@D)
	cmp -s $< $@ && [ -d $(LAYOUT_DIR)/stages ] || { cp $< $@ && rm -rf $(LAYOUT_DIR)/stages && cp -r $(SYNTH_DIR)/stages $(LAYOUT_DIR)/stages; }
$(FLOW_RESULTS)/1_2_yosys.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# stage, steps of the flow, its database, the database before it, its own scripts
define flow_stage
$(FLOW_STAMPS)/$(1).sha: $(4) $(5) $(FLOW_COMMON) FORCE
	$$(call content_stamp,$(GRADE) $(LAYOUT))

$(FLOW_RESULTS)/$(3): $(FLOW_STAMPS)/$(1).sha
	@mkdir -p $(LAYOUT_DIR)/stage-logs
	@echo "flow stage $(1), log in $(LAYOUT_DIR)/stage-logs/$(1).log"
	@$$(flow) $(2) > $(LAYOUT_DIR)/stage-logs/$(1).log 2>&1 || { tail -n 40 $(LAYOUT_DIR)/stage-logs/$(1).log; false; }
	@touch $$@
	@$$(call write_def,$$@,$(LAYOUT_DIR)/$(1).def,$(LAYOUT_DIR)/$(1).v) > $(LAYOUT_DIR)/stage-logs/$(1)_def.log 2>&1

$(1): $(FLOW_RESULTS)/$(3)
endef

$(eval $(call flow_stage,synth_db,do-1_synth,1_synth.odb,$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc,))
$(eval $(call flow_stage,floorplan,do-floorplan,2_floorplan.odb,$(FLOW_RESULTS)/1_synth.odb,$(FLOORPLAN_FILES)))
$(eval $(call flow_stage,globalplace,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb,$(FLOW_RESULTS)/2_floorplan.odb,$(PLACE_FILES)))
$(eval $(call flow_stage,place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb,$(FLOW_RESULTS)/3_3_place_gp.odb,))
$(eval $(call flow_stage,cts,do-cts,4_cts.odb,$(FLOW_RESULTS)/3_place.odb,$(CTS_FILES)))
$(eval $(call flow_stage,route,do-route,5_route.odb,$(FLOW_RESULTS)/4_cts.odb,$(ROUTE_FILES)))
$(eval $(call flow_stage,finish,do-finish do-gds,6_final.odb,$(FLOW_RESULTS)/5_route.odb,$(FINISH_FILES)))

# ECO on the finished layout, in the flow's variant eco: flow/eco.tcl times 6_final.odb, on sign-off's extraction
# when ECO_PARASITICS names the folder of its SS.spef and FF.spef, repairs what misses, routes the touched nets
# again and writes 6_1_fill.odb. The flow's own final report and GDS merge follow. It runs, and writes its
# database, also when nothing misses.
ECO_PARASITICS ?=
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/eco

$(FLOW_STAMPS)/eco.sha: $(FLOW_RESULTS)/6_final.odb $(ECO_FILES) $(FLOW_COMMON) FORCE
	$(call content_stamp,$(ECO_PARASITICS) $(if $(ECO_PARASITICS),$(shell cat $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef 2>/dev/null | sha256sum)))

$(ECO_RESULTS)/6_final.odb: $(FLOW_STAMPS)/eco.sha
	@mkdir -p $(LAYOUT_DIR)/stage-logs
	@echo "flow stage eco, log in $(LAYOUT_DIR)/stage-logs/eco.log"
	@{ $(flow) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_FROM=$(FLOW_RESULTS)/6_final.odb ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) run \
		&& $(flow) FLOW_VARIANT=eco do-6_report do-gds; } > $(LAYOUT_DIR)/stage-logs/eco.log 2>&1 \
		|| { tail -n 40 $(LAYOUT_DIR)/stage-logs/eco.log; false; }
	@$(call write_def,$@,$(LAYOUT_DIR)/eco.def,$(LAYOUT_DIR)/eco.v) > $(LAYOUT_DIR)/stage-logs/eco_def.log 2>&1
	cp $(ECO_RESULTS)/6_final.gds $(LAYOUT_DIR)/eco.gds

eco: finish $(ECO_RESULTS)/6_final.odb

# what CI runs on the placed design
early-place: globalplace
	$(SIGNOFF) run $(SIGNOFF_LAYOUT) --early $(LAYOUT_DIR)/globalplace.def --out $(LAYOUT_DIR)/early -j $(THREADS)

equivalence-place: globalplace
	$(call equivalence,$(LAYOUT_DIR)/equivalence,$(LAYOUT_DIR)/globalplace.v,$(LAYOUT_DIR)/stages)

check-floorplan: globalplace
	CHECK_DEF=$(LAYOUT_DIR)/globalplace.def CHECK_PIN_TABLE_DIE="$(CHECK_PIN_TABLE_DIE)" openroad -exit scripts/check_floorplan.tcl

# the same targets on the finished layout, with the utilization band of the revision
check-layout:
	CHECK_DEF=$(LAYOUT_DIR)/eco.def CHECK_UTILIZATION="$(CHECK_LAYOUT_UTILIZATION)" CHECK_FIGURES=$(CHECK_FIGURES) \
		CHECK_PIN_TABLE_DIE="$(CHECK_PIN_TABLE_DIE)" openroad -exit scripts/check_floorplan.tcl

# the supply points in the sign-off configuration are those that the grid script writes
check-power-sources: floorplan
	cmp $(POWER_SOURCES) $(FLOW_RESULTS)/power_sources.toml

ci-flow: early-place equivalence-place check-floorplan check-power-sources
	$(MAKE) check-reset CHECK_NETLIST=$(NETLIST) BUILD=$(BUILD)

# the project's own checks of a finished layout: threshold mix, instances, skew, scan shift, reset
include scripts/checks.mk

# the RTL's check of the clk_axi_en rule, seen to fire on a broken pattern
include tests/cases/axi_enable/axi_enable.mk

# behavioural models of the protocol
-include model/model.mk

# unit proofs of the mutant survivors
include formal/formal.mk

# generated parts of the documents
include scripts/docs.mk

# hand-off views of a finished layout
include scripts/views.mk

# every level from a clean checkout to GDS, then sign-off and the project's own checks, which run whatever
# the verdict; the status is kept in a file so that no line that runs the sign-off also starts a make. All three
# revisions are built, the base first, since the restart's frozen outline and pins and the compact's pin order
# are compared with it.
# SIGNOFF_FLAGS=--release gives the release run.
SIGNOFF_FLAGS ?=
SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_STATUS := $(BUILD)/signoff/$(SIGNOFF_NAME)

signoff:
	$(MAKE) signoff-revision REVISION=base THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS); echo $$? > $(BUILD)/signoff.base.status
	$(MAKE) signoff-revision REVISION=restart THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS); echo $$? > $(BUILD)/signoff.restart.status
	$(MAKE) signoff-revision REVISION=compact THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS); echo $$? > $(BUILD)/signoff.compact.status
	exit $$(( $$(cat $(BUILD)/signoff.base.status) | $$(cat $(BUILD)/signoff.restart.status) \
		| $$(cat $(BUILD)/signoff.compact.status) ))

signoff-revision:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR)
	$(MAKE) eco REVISION=$(REVISION) THREADS=$(THREADS)
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_NAME) -j $(SIGNOFF_JOBS); echo $$? > $(SIGNOFF_STATUS).status
	$(foreach config,$(SIGNOFF_GRADES),$(SIGNOFF) run $(config) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(basename $(notdir $(config))) \
		-j $(SIGNOFF_JOBS); echo $$? > $(BUILD)/signoff/$(basename $(notdir $(config))).status;)
	$(MAKE) -k checks check-layout REVISION=$(REVISION) CHECK_STAGE=eco; echo $$? > $(SIGNOFF_STATUS).checks.status
	$(MAKE) -k worst-paths REVISION=$(REVISION) CHECK_STAGE=eco; echo $$? > $(SIGNOFF_STATUS).paths.status
	$(MAKE) -j 4 views REVISION=$(REVISION); echo $$? > $(SIGNOFF_STATUS).views.status
	exit $$(( $$(cat $(SIGNOFF_STATUS).status) | $$(cat $(SIGNOFF_STATUS).checks.status) \
		| $$(cat $(SIGNOFF_STATUS).paths.status) | $$(cat $(SIGNOFF_STATUS).views.status) \
		$(foreach config,$(SIGNOFF_GRADES),| $$(cat $(BUILD)/signoff/$(basename $(notdir $(config))).status)) ))

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD)/ci $(VIEWS_DIR)

# metal-only changes of a released layout, and the ECO drill
include scripts/metal_eco.mk
