SIM_EXE ?= poppy

# The kit has models of its RVT cells only, and the checks map the other
# thresholds onto them. Physical-only cells come from the empty models.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach name,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
	SIMPLE_RVT_TT_201020,$(CELL_MODEL_DIR)/asap7sc7p5t_$(name).v) $(CELL_MODEL_DIR)/empty.v

# file list of a netlist simulation: netlist, other sources, include folder, list file
netlist_file_list = { $(foreach model,$(CELL_MODELS),echo "-v $(model)";) \
	$(foreach file,$(1) $(2),echo "$(file)";) echo "+incdir+$(3)"; } > $(4)

# four-state netlist simulation without delays: list file, top, plusargs, threads
simulate_netlist = $(SIM_EXE) sim -f $(1) --top $(2) -nospecify --seed 1 --threads $(4) $(3)

# errors reported in a simulation log, failed assertions among them, one a line as time and scope: log file
simulation_errors = awk '/^ERROR: / { error = 1; next } error && $$1 == "Time:" { print $$2, $$4 } { error = 0 }' $(1)
