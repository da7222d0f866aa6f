REVISION ?= base
VIEWS_DIR ?= $(BUILD)/views/$(REVISION)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_LAYOUT = $(LAYOUT_DIR)/results/asap7/$(TOP)/eco/6_final.odb
# Every session runs on one thread, so that make -j 4 views runs on four at most.
VIEWS_THREADS ?= 1
VIEWS_OPENROAD ?= openroad
VIEWS_STA ?= sta
PYTHON_EXE ?= python3

VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF := $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_RULES := $(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_LIBS_slow := $(SLOW_LIBS) $(MACRO_LIBS)
VIEWS_LIBS_fast := $(subst _SS_,_FF_,$(SLOW_LIBS)) $(MACRO_LIBS)
VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift

VIEWS = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
VIEWS_CHECKS = $(addprefix $(VIEWS_WORK)/,read_gds.ok read_abstract.ok read_model.ok \
	$(foreach corner,$(VIEWS_CORNERS),read_netlist_$(corner).ok))

.PHONY: views

# The views are written from the layout that the ECO stage left, and never start the layout themselves.
views: $(VIEWS) $(VIEWS_CHECKS)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS))

# router session: script, log name, environment
views_session = $(3) $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/views/$(1).tcl \
	> $(VIEWS_WORK)/$(2).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/$(2).log; false; }

# read-back session, which passes only on the PASS line that closes the script: tool, script, log name, environment
views_read = $(4) $(1) -no_init -no_splash -exit -threads 1 scripts/views/$(2).tcl > $(VIEWS_WORK)/$(3).log 2>&1 \
	&& tail -n 1 $(VIEWS_WORK)/$(3).log | grep -q '^PASS' \
	|| { grep -E '^(FAIL|Error|\[ERROR)' $(VIEWS_WORK)/$(3).log || tail -n 20 $(VIEWS_WORK)/$(3).log; false; }

# layout as sign-off reads it
$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/eco.gds
	@mkdir -p $(@D)
	cp $< $@

# abstract and netlist
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(VIEWS_LAYOUT) scripts/views/abstract.tcl
	@mkdir -p $(VIEWS_WORK)
	@echo "abstract and netlist of $(REVISION), log in $(VIEWS_WORK)/abstract.log"
	@$(call views_session,abstract,abstract,VIEWS_LAYOUT=$< VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef \
		VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v)

# Timing models are written from a copy of the constraints without set_driving_cell, so that no arc counts a
# driver of the clock port.
$(VIEWS_WORK)/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# timing model and parasitics of one corner
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_LAYOUT) $(VIEWS_WORK)/func_model.sdc scripts/views/timing_model.tcl
	@echo "timing model and parasitics of $(REVISION) at the $* corner, log in $(VIEWS_WORK)/$*.log"
	@$(call views_session,timing_model,$*,VIEWS_LAYOUT=$< VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_RULES=$(VIEWS_RULES) \
		VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
		VIEWS_LIBRARY=$(TOP)_$* VIEWS_LIBERTY=$(VIEWS_DIR)/$(TOP)_$*.lib)

# constraints of one mode as the timer read them, at the slow corner
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(VIEWS_LAYOUT) $(VIEWS_DIR)/$(TOP)_slow.spef scripts/views/constraints.tcl
	@echo "constraints of $(REVISION) in mode $*, log in $(VIEWS_WORK)/$*_sdc.log"
	@$(call views_session,constraints,$*_sdc,VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_LIBS="$(VIEWS_LIBS_slow)" \
		VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef VIEWS_SDC=$< VIEWS_SDC_OUT=$@)

# read back: GDS in KLayout, against the die of the layout's DEF. The kit has no layout of the SRAM macros, so
# their cells stay empty, as in the flow's own merge.
VIEWS_PLACEHOLDERS := $(basename $(notdir $(MACRO_LIBS)))

define views_gds_check
import sys
import klayout.db

gds, top_name, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
placeholders = sys.argv[5:]
layout = klayout.db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"{layout.cells()} cells, top cells {', '.join(tops)}")
if tops != [top_name]:
    sys.exit(f"FAIL the top cell is not {top_name} alone")
box = layout.top_cell().dbbox()
print(f"bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
offset = max(abs(box.left), abs(box.bottom), abs(box.width() - width), abs(box.height() - height))
if offset > 0.0005:
    sys.exit(f"FAIL the bounding box is not the die, {width:.3f} x {height:.3f} um")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
print(f"cells without shapes: {', '.join(empty) or 'none'}")
empty = [name for name in empty if name not in placeholders]
if empty:
    sys.exit(f"FAIL {len(empty)} cells without shapes, such as {empty[0]}")
print("PASS read_gds")
endef
export views_gds_check

$(VIEWS_WORK)/die.txt: $(LAYOUT_DIR)/eco.def
	@mkdir -p $(@D)
	awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { printf "%.3f %.3f\n", ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' $< > $@
	@test -s $@ || { echo "no DIEAREA in $<"; false; }

$(VIEWS_WORK)/read_gds.ok: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_WORK)/die.txt
	@$(PYTHON_EXE) -c "$$views_gds_check" $< $(TOP) $$(cat $(VIEWS_WORK)/die.txt) \
		$(VIEWS_PLACEHOLDERS) > $(VIEWS_WORK)/read_gds.log 2>&1 \
		|| { tail -n 5 $(VIEWS_WORK)/read_gds.log; false; }
	@cat $(VIEWS_WORK)/read_gds.log
	@touch $@

# read back: LEF and Liberty, the block as one cell of a wrapper with the netlist's ports
$(VIEWS_WORK)/wrapper.v: $(VIEWS_DIR)/$(TOP).v scripts/views/wrapper.tcl
	tclsh scripts/views/wrapper.tcl $< $@

VIEWS_MODEL_ENV = VIEWS_TOP=$(TOP) VIEWS_WRAPPER=$(VIEWS_WORK)/wrapper.v \
	VIEWS_LIBERTY="$(foreach corner,$(VIEWS_CORNERS),$(corner) $(VIEWS_DIR)/$(TOP)_$(corner).lib)"

$(VIEWS_WORK)/read_abstract.ok: $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
		$(VIEWS_WORK)/wrapper.v $(VIEWS_WORK)/die.txt scripts/views/read_model.tcl
	@echo "LEF and Liberty of $(REVISION) read back, log in $(VIEWS_WORK)/read_abstract.log"
	@$(call views_read,$(VIEWS_OPENROAD),read_model,read_abstract,$(VIEWS_MODEL_ENV) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
		VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_DIE="$$(cat $(VIEWS_WORK)/die.txt)")
	@touch $@

$(VIEWS_WORK)/read_model.ok: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) $(VIEWS_WORK)/wrapper.v \
		scripts/views/read_model.tcl
	@echo "Liberty of $(REVISION) read back, log in $(VIEWS_WORK)/read_model.log"
	@$(call views_read,$(VIEWS_STA),read_model,read_model,$(VIEWS_MODEL_ENV))
	@touch $@

# read back: netlist, parasitics and constraints; each SDC is read once, the functional mode at the slow corner
# and shift at the fast one
VIEWS_MODE_slow := func
VIEWS_MODE_fast := shift
$(VIEWS_WORK)/read_netlist_slow.ok: $(VIEWS_DIR)/$(TOP)_func.sdc
$(VIEWS_WORK)/read_netlist_fast.ok: $(VIEWS_DIR)/$(TOP)_shift.sdc

$(VIEWS_WORK)/read_netlist_%.ok: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_%.spef scripts/views/read_netlist.tcl
	@echo "netlist, $* parasitics and $(VIEWS_MODE_$*) constraints of $(REVISION) read back, log in $(VIEWS_WORK)/read_netlist_$*.log"
	@$(call views_read,$(VIEWS_STA),read_netlist,read_netlist_$*,VIEWS_TOP=$(TOP) VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
		VIEWS_NETLIST=$< VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$(VIEWS_MODE_$*).sdc)
	@touch $@
