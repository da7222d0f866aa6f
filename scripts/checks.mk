BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/flow
CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_OPENROAD ?= openroad
CHECK_FIGURES ?= runs/figures

# layout and netlist of a flow stage, by default the finished layout
CHECK_STAGE ?= finish
CHECK_DEF ?= $(LAYOUT_DIR)/$(CHECK_STAGE).def
CHECK_NETLIST ?= $(LAYOUT_DIR)/$(CHECK_STAGE).v
SRAM_MODELS := tb/models/fakeram7_256x34.sv tb/models/fakeram_256x128.sv

.PHONY: checks check-vt check-instances check-skew check-scan check-reset check-spares

checks: check-vt check-instances check-skew check-scan check-reset check-spares

# script, its figures; a figure of an earlier run is removed first, so that a failed run leaves none behind
layout_check = rm -f $(addprefix $(CHECK_FIGURES)/,$(2)); CHECK_DEF=$(CHECK_DEF) CHECK_FIGURES=$(CHECK_FIGURES) CHECK_WORK=$(CHECKS_DIR) \
	$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/$(1).tcl \
	> $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; grep -E "^(FIGURE|PASS|FAIL)" $(CHECKS_DIR)/$(1).log || tail -n 3 $(CHECKS_DIR)/$(1).log; exit $$status

check-vt:
	@mkdir -p $(CHECKS_DIR)
	@$(call layout_check,vt_mix,slvt_pct.txt)

check-instances:
	@mkdir -p $(CHECKS_DIR)
	@$(call layout_check,instance_count,instances.txt spare_instances.txt)

check-skew:
	@mkdir -p $(CHECKS_DIR)
	@$(call layout_check,clock_skew,clock_skew_*_ps.txt clock_insertion_*_ps.txt)

check-spares:
	@mkdir -p $(CHECKS_DIR)
	@$(call layout_check,spare_cells,spare_cells.txt spare_clusters.txt spare_pct.txt spare_reach_*.txt spare_crowding.txt spare_lonely_clusters.txt)

# scan shift through every chain, with the lengths traced in the netlist
check-scan:
	@rm -rf $(CHECKS_DIR)/scan $(CHECK_FIGURES)/scan_shift_mismatches.txt && mkdir -p $(CHECKS_DIR)/scan $(CHECK_FIGURES)
	@CHECK_NETLIST=$(CHECK_NETLIST) CHECK_PLUSARGS=$(CHECKS_DIR)/scan/chains.args \
		$(CHECK_OPENROAD) -no_init -no_splash -exit -threads 1 \
		scripts/scan_chains.tcl > $(CHECKS_DIR)/scan/chains.log 2>&1 || { grep -E "^FAIL" $(CHECKS_DIR)/scan/chains.log || tail -n 3 $(CHECKS_DIR)/scan/chains.log; false; }
	@grep '^chains' $(CHECKS_DIR)/scan/chains.log
	@tclsh scripts/sim_netlist.tcl $(CHECK_NETLIST) $(CHECKS_DIR)/scan/netlist.v > /dev/null
	@$(call netlist_file_list,$(CHECKS_DIR)/scan/netlist.v,$(SRAM_MODELS) scripts/scan_shift_tb.sv,scripts,$(CHECKS_DIR)/scan/files.f)
	@$(call simulate_netlist,$(CHECKS_DIR)/scan/files.f,scan_shift_tb,$$(cat $(CHECKS_DIR)/scan/chains.args),$(CHECK_THREADS)) \
		> $(CHECKS_DIR)/scan/sim.log 2>&1; status=$$?; \
		grep -E '^(chain [0-9]+: [0-9]+ flops|FIGURE|PASS)' $(CHECKS_DIR)/scan/sim.log; \
		grep "^FIGURE" $(CHECKS_DIR)/scan/sim.log > $(CHECK_FIGURES)/scan_shift_mismatches.txt || rm -f $(CHECK_FIGURES)/scan_shift_mismatches.txt; \
		[ $$status -eq 0 ] && grep -q '^PASS scan_shift' $(CHECKS_DIR)/scan/sim.log \
		|| { tail -n 15 $(CHECKS_DIR)/scan/sim.log; echo "FAIL scan_shift"; false; }

# four-state simulation of both resets, from an unknown start
check-reset:
	@rm -rf $(CHECKS_DIR)/reset $(CHECK_FIGURES)/reset_unknown_cycles.txt && mkdir -p $(CHECKS_DIR)/reset $(CHECK_FIGURES)
	@tclsh scripts/sim_netlist.tcl $(CHECK_NETLIST) $(CHECKS_DIR)/reset/netlist.v > /dev/null
	@$(call netlist_file_list,$(CHECKS_DIR)/reset/netlist.v,$(SRAM_MODELS) scripts/reset_xcheck_tb.sv,scripts,$(CHECKS_DIR)/reset/files.f)
	@$(call simulate_netlist,$(CHECKS_DIR)/reset/files.f,reset_xcheck_tb,,$(CHECK_THREADS)) \
		> $(CHECKS_DIR)/reset/sim.log 2>&1; status=$$?; \
		grep -E '^(cycle|unknown|lsu_req_ready rose|FIGURE|PASS)' $(CHECKS_DIR)/reset/sim.log; \
		grep "^FIGURE" $(CHECKS_DIR)/reset/sim.log > $(CHECK_FIGURES)/reset_unknown_cycles.txt || rm -f $(CHECK_FIGURES)/reset_unknown_cycles.txt; \
		[ $$status -eq 0 ] && grep -q '^PASS reset_xcheck' $(CHECKS_DIR)/reset/sim.log \
		|| { tail -n 5 $(CHECKS_DIR)/reset/sim.log; echo "FAIL reset_xcheck"; false; }

# worst path of each class, setup at SS and hold at FF, on sign-off's extraction of the same layout; each
# corner in a session of its own. The excerpt of each corner goes beside the figures, for the run record.
WORST_PATHS_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics
WORST_PATHS_FORWARD ?= $(if $(filter restart compact,$(REVISION)),1,0)
WORST_PATHS_EXCERPTS ?= $(CHECK_FIGURES)
WORST_PATHS_GENERATOR ?= make worst-paths REVISION=$(REVISION) CHECK_STAGE=$(CHECK_STAGE)

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in SS FF; do \
		log=$(CHECKS_DIR)/worst_paths_$$corner.log; \
		rm -f $(WORST_PATHS_EXCERPTS)/worst_paths_$$corner.txt; \
		CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(WORST_PATHS_SPEF)/$$corner.spef CHECK_CORNER=$$corner \
		CHECK_REPORT=$(CHECKS_DIR)/worst_paths_$$corner.txt CHECK_FORWARD=$(WORST_PATHS_FORWARD) \
		CHECK_EXCERPT=$(WORST_PATHS_EXCERPTS)/worst_paths_$$corner.txt \
		CHECK_GENERATOR="$(WORST_PATHS_GENERATOR)" \
		$(CHECK_OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/worst_paths.tcl \
		> $$log 2>&1; result=$$?; \
		grep -E " ps$$|^(FAIL|EXCERPT|target|==)" $$log || tail -n 3 $$log; \
		[ $$result -eq 0 ] || { status=1; echo "FAIL worst-paths: $$corner exited with $$result, log in $$log"; }; \
	done; exit $$status
