# metal-only change of a released layout: ECO_CHANGE names a folder whose change.tcl rewires spare cells,
# ECO_START the released DEF or router database, by default the revision's final layout. The change is
# refused, with no result written, if it would add, move, resize or remove a cell.
ECO_CHANGE ?=
ECO_START ?= $(LAYOUT_DIR)/eco.def
METAL_ECO_SCRIPT ?= flow/metal_eco.tcl
METAL_ECO_PATHS ?= scripts/metal_eco_paths.tcl
METAL_ECO_NAME = $(notdir $(patsubst %/,%,$(ECO_CHANGE)))
METAL_ECO_DIR = $(BUILD)/metal-eco/$(METAL_ECO_NAME)
METAL_ECO_WORK = $(CURDIR)/$(METAL_ECO_DIR)/flow
METAL_ECO_RESULTS = $(METAL_ECO_WORK)/results/asap7/$(TOP)/metal-eco

metal_eco_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(METAL_ECO_WORK) FLOW_VARIANT=metal-eco OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: metal-eco
metal-eco:
	@[ -f "$(ECO_CHANGE)/change.tcl" ] || { echo "ECO_CHANGE=$(ECO_CHANGE) names no folder with a change.tcl"; exit 2; }
	@[ -f "$(ECO_START)" ] || { echo "no released layout at $(ECO_START)"; exit 2; }
	@rm -rf $(METAL_ECO_DIR) && mkdir -p $(METAL_ECO_DIR)
	@echo "metal-only change $(METAL_ECO_NAME) on $(ECO_START), log in $(METAL_ECO_DIR)/metal_eco.log"
	@{ $(metal_eco_flow) RUN_SCRIPT=$(CURDIR)/$(METAL_ECO_SCRIPT) RUN_LOG_NAME_STEM=metal_eco \
		METAL_ECO_START=$(abspath $(ECO_START)) METAL_ECO_CHANGE=$(abspath $(ECO_CHANGE))/change.tcl run \
		&& $(metal_eco_flow) do-6_report do-gds; } > $(METAL_ECO_DIR)/metal_eco.log 2>&1; status=$$?; \
		grep -E "^\[(INFO|WARNING|ERROR) FLW-098" $(METAL_ECO_DIR)/metal_eco.log; \
		if [ $$status -ne 0 ]; then rm -rf $(METAL_ECO_RESULTS); exit $$status; fi
	@$(call write_def,$(METAL_ECO_RESULTS)/6_final.odb,$(METAL_ECO_DIR)/metal_eco.def,$(METAL_ECO_DIR)/metal_eco.v) \
		> $(METAL_ECO_DIR)/metal_eco_def.log 2>&1
	@cd $(METAL_ECO_RESULTS) && cp 6_final.odb $(CURDIR)/$(METAL_ECO_DIR)/metal_eco.odb \
		&& cp 6_final.gds $(CURDIR)/$(METAL_ECO_DIR)/metal_eco.gds && cp metal_eco_nets.txt metal_eco_cells.txt $(CURDIR)/$(METAL_ECO_DIR)
	@echo "written: $(METAL_ECO_DIR)/metal_eco.odb, .def, .v and .gds"

# ECO drill on the base's layout at 900 MHz, never released. The RTL patch is applied to a copy, the change goes
# through the stage, and the result is judged by equivalence with the changed RTL, by sign-off's frozen, timing,
# routing and electrical checks on a configuration of its own, and by the testbench on the changed RTL.
ECO_DRILL := tests/cases/eco_drill
ECO_DRILL_OUT := $(BUILD)/eco-drill
ECO_DRILL_DESIGN := $(DESIGN_JSON)
ECO_DRILL_CONFIG := signoff/$(TOP)_eco_drill.toml
ECO_DRILL_BAD := tests/cases/eco_drill_bad
ECO_DRILL_START := $(LAYOUT_DIR)/eco.def
ECO_DRILL_LAYOUT := $(BUILD)/metal-eco/$(notdir $(ECO_DRILL))
ECO_DRILL_RTL := $(ECO_DRILL_OUT)-rtl
ECO_DRILL_SYNTH := $(ECO_DRILL_OUT)-synth
ECO_DRILL_SOURCES := $(patsubst rtl/%,$(ECO_DRILL_RTL)/rtl/%,$(RTL))
ECO_DRILL_CHECKS := frozen,placement,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
ECO_DRILL_TIMING := corners,parasitics,slack

.PHONY: eco-drill eco-drill-layout eco-drill-equivalence eco-drill-signoff eco-drill-before eco-drill-bench \
	eco-drill-paths eco-drill-bad

ECO_DRILL_MAKE = $(MAKE) --no-print-directory REVISION=$(REVISION) THREADS=4 METAL_ECO_SCRIPT=$(METAL_ECO_SCRIPT) \
	METAL_ECO_PATHS=$(METAL_ECO_PATHS)

# the layout first, then every judgement, each run whatever the others give
eco-drill:
	@[ "$(REVISION)" = base ] || { echo "the ECO drill's change is written for the base layout"; exit 2; }
	$(ECO_DRILL_MAKE) eco-drill-layout
	$(ECO_DRILL_MAKE) -k eco-drill-equivalence eco-drill-signoff eco-drill-before eco-drill-bench
	$(ECO_DRILL_MAKE) eco-drill-paths

eco-drill-layout:
	$(ECO_DRILL_MAKE) metal-eco ECO_CHANGE=$(ECO_DRILL) ECO_START=$(ECO_DRILL_START)

# changed RTL: the patch on a copy, with a design description that names the copy
$(ECO_DRILL_RTL)/design.json: $(ECO_DRILL)/rtl.patch $(RTL) $(ECO_DRILL_DESIGN)
	@rm -rf $(ECO_DRILL_RTL) && mkdir -p $(ECO_DRILL_RTL)
	cp -r rtl $(ECO_DRILL_RTL)/rtl
	patch -s -p1 -d $(ECO_DRILL_RTL) < $(ECO_DRILL)/rtl.patch
	python3 -c 'import json, sys; design = json.load(open("$(ECO_DRILL_DESIGN)")); \
		design["files"] = [name.replace("rtl/", "$(ECO_DRILL_RTL)/rtl/", 1) for name in design["files"]]; \
		json.dump(design, sys.stdout, indent=2)' > $@

$(ECO_DRILL_SYNTH)/$(TOP).v: $(ECO_DRILL_RTL)/design.json $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(ECO_DRILL_SYNTH)
	@echo "synthesis of the changed RTL, log in $(ECO_DRILL_SYNTH)/synth.log"
	@$(call synthesize,$(TOP),$(ECO_DRILL_SOURCES),$(SYNTH_LIBS),$(FUNC_SDC),$(ECO_DRILL_SYNTH),$(DONT_USE)) \
		> $(ECO_DRILL_SYNTH)/synth.log 2>&1 || { tail -n 30 $(ECO_DRILL_SYNTH)/synth.log; false; }

# Guided by the stages of either synthesis, the checker found no relation between a drill's netlist and the
# changed RTL and gave no answer after 13 minutes, since the changed RTL's reference and its synthesis no
# longer share names with the base's netlist. The proof goes in two steps through the changed RTL's
# synthesis: that netlist equals the changed RTL, and the drill's netlist equals that netlist. A third run,
# against the netlist that the released layout was built from, must find the difference, or the drill has
# changed nothing that is seen.
eco-drill-equivalence: $(ECO_DRILL_SYNTH)/$(TOP).v
	$(ECO_DRILL_MAKE) -k eco-drill-equivalence-synth eco-drill-equivalence-netlist
	@[ -f $(FLOW_RESULTS)/1_2_yosys.v ] || { echo "no netlist of the released layout at $(FLOW_RESULTS)/1_2_yosys.v"; exit 2; }
	@$(ECO_DRILL_MAKE) eco-drill-equivalence-released > $(ECO_DRILL_OUT)-equivalence-released.log 2>&1; \
		tail -n 1 $(ECO_DRILL_OUT)-equivalence-released/run.log | cut -c 1-240; \
		grep -q "Verdict: NOT-EQUIVALENT" $(ECO_DRILL_OUT)-equivalence-released/run.log \
			|| { echo "FAIL: no difference was shown between the drill's netlist and the unchanged design"; exit 1; }; \
		echo "the drill's netlist differs from the unchanged design, as it should"

eco-drill-equivalence-synth: RTL := $(ECO_DRILL_SOURCES)
eco-drill-equivalence-synth:
	$(call equivalence,$(ECO_DRILL_OUT)-equivalence-synth,$(ECO_DRILL_SYNTH)/$(TOP).v,$(ECO_DRILL_SYNTH)/stages)

eco-drill-equivalence-netlist: RTL := $(ECO_DRILL_SYNTH)/$(TOP).v
eco-drill-equivalence-netlist:
	$(call equivalence,$(ECO_DRILL_OUT)-equivalence-netlist,$(ECO_DRILL_LAYOUT)/metal_eco.v,)

eco-drill-equivalence-released: RTL := $(FLOW_RESULTS)/1_2_yosys.v
eco-drill-equivalence-released:
	$(call equivalence,$(ECO_DRILL_OUT)-equivalence-released,$(ECO_DRILL_LAYOUT)/metal_eco.v,)

# sign-off on the drill's layout, and the same timing checks on the released one for the figures before
eco-drill-signoff: $(ECO_DRILL_SYNTH)/$(TOP).v
	$(SIGNOFF) run $(ECO_DRILL_CONFIG) --only $(ECO_DRILL_CHECKS) --out $(ECO_DRILL_OUT)-signoff -j $(THREADS)

eco-drill-before: $(ECO_DRILL_SYNTH)/$(TOP).v
	$(SIGNOFF) run $(ECO_DRILL_CONFIG) -D def=$(ECO_DRILL_START) --only $(ECO_DRILL_TIMING) --out $(ECO_DRILL_OUT)-before \
		-j $(THREADS)

eco-drill-bench: $(ECO_DRILL_RTL)/design.json
	$(SIGNOFF) run $(ECO_DRILL_CONFIG) --only bench --out $(ECO_DRILL_OUT)-bench -j $(THREADS)

# worst path of each class, and the worst through each rewired cell, before and after, on sign-off's
# extraction of each layout
eco-drill-paths:
	@for layout in before after; do \
		if [ $$layout = before ]; then def=$(ECO_DRILL_START); spef=$(ECO_DRILL_OUT)-before/parasitics; \
		else def=$(ECO_DRILL_LAYOUT)/metal_eco.def; spef=$(ECO_DRILL_OUT)-signoff/parasitics; fi; \
		$(ECO_DRILL_MAKE) worst-paths CHECK_THREADS=4 CHECK_DEF=$$def WORST_PATHS_SPEF=$$spef CHECKS_DIR=$(ECO_DRILL_OUT)-paths/$$layout \
			CHECK_FIGURES=$(ECO_DRILL_OUT)-paths/$$layout WORST_PATHS_EXCERPTS=$(ECO_DRILL_OUT)-paths/$$layout \
			|| exit $$?; \
		for corner in SS FF; do \
			CHECK_DEF=$$def CHECK_SPEF=$$spef/$$corner.spef CHECK_CORNER=$$corner METAL_ECO_CELLS=$(ECO_DRILL_LAYOUT)/metal_eco_cells.txt \
			CHECK_REPORT=$(ECO_DRILL_OUT)-paths/$$layout/change_paths_$$corner.txt \
			$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(METAL_ECO_PATHS) \
			> $(ECO_DRILL_OUT)-paths/$$layout/change_paths_$$corner.log 2>&1 || { tail -n 3 $(ECO_DRILL_OUT)-paths/$$layout/change_paths_$$corner.log; exit 1; }; \
			echo "$$layout, $$corner:"; cat $(ECO_DRILL_OUT)-paths/$$layout/change_paths_$$corner.txt; \
		done; \
	done

# the bad drill moves and adds a cell: the stage must refuse it, with a non-zero exit and no layout written.
# It runs on the base's layout whatever the revision, since the refusal does not depend on the layout.
eco-drill-bad:
	@mkdir -p $(BUILD)/eco-drill-bad
	@$(ECO_DRILL_MAKE) REVISION=base metal-eco ECO_CHANGE=$(ECO_DRILL_BAD) ECO_START=$(BUILD)/flow/eco.def \
		> $(BUILD)/eco-drill-bad/refusal.log 2>&1; status=$$?; cat $(BUILD)/eco-drill-bad/refusal.log; \
		if [ $$status -eq 0 ]; then echo "FAIL: the stage took a change that moves and adds cells"; exit 1; fi; \
		grep -q "change refused" $(BUILD)/metal-eco/$(notdir $(ECO_DRILL_BAD))/metal_eco.log \
			|| { echo "FAIL: the stage stopped (exit $$status) without refusing the change"; exit 1; }; \
		written=$$(find $(BUILD)/metal-eco/$(notdir $(ECO_DRILL_BAD)) \( -name '*.odb' -o -name '*.def' -o -name '*.gds' -o -name 'metal_eco.v' \) | head -n 1); \
		if [ -n "$$written" ]; then echo "FAIL: the refused change left $$written"; exit 1; fi; \
		echo "refused as it should be (exit $$status), no layout written"
