BUILD ?= build
PIN_TABLE ?= flow/pins.txt
INTEGRATION_DOC ?= doc/integration.rst
DOCS_DIR ?= $(BUILD)/docs

.PHONY: docs check-docs

# the pin tables of the integration notes, written from the pin table
docs:
	@mkdir -p $(DOCS_DIR)
	tclsh scripts/pin_table.tcl $(PIN_TABLE) $(INTEGRATION_DOC) > $(DOCS_DIR)/integration.rst
	@cmp -s $(DOCS_DIR)/integration.rst $(INTEGRATION_DOC) || cp $(DOCS_DIR)/integration.rst $(INTEGRATION_DOC)

check-docs:
	@mkdir -p $(DOCS_DIR)
	@tclsh scripts/pin_table.tcl $(PIN_TABLE) $(INTEGRATION_DOC) > $(DOCS_DIR)/integration.rst \
		|| { echo "FAIL check-docs: no pin tables written"; false; }
	@diff -u $(INTEGRATION_DOC) $(DOCS_DIR)/integration.rst \
		|| { echo "FAIL check-docs: the pin tables of $(INTEGRATION_DOC) differ from $(PIN_TABLE), run make docs"; false; }
	@echo "PASS check-docs: the pin tables of $(INTEGRATION_DOC) match $(PIN_TABLE)"

# the compact layout's pin tables, read from its floorplan
COMPACT_DEF ?= $(BUILD)/compact/flow/floorplan.def

.PHONY: docs-compact check-docs-compact

# written by the floorplan stage of the compact revision, which these targets never start
$(COMPACT_DEF):
	@echo "FAIL: the compact floorplan $@ is missing, make floorplan REVISION=compact writes it"; false

docs-compact: $(COMPACT_DEF)
	@mkdir -p $(DOCS_DIR)
	tclsh scripts/pin_table_def.tcl $(PIN_TABLE) $(COMPACT_DEF) $(INTEGRATION_DOC) > $(DOCS_DIR)/integration_compact.rst
	@cmp -s $(DOCS_DIR)/integration_compact.rst $(INTEGRATION_DOC) || cp $(DOCS_DIR)/integration_compact.rst $(INTEGRATION_DOC)

check-docs-compact: $(COMPACT_DEF)
	@mkdir -p $(DOCS_DIR)
	@tclsh scripts/pin_table_def.tcl $(PIN_TABLE) $(COMPACT_DEF) $(INTEGRATION_DOC) > $(DOCS_DIR)/integration_compact.rst \
		|| { echo "FAIL check-docs-compact: no compact pin tables written"; false; }
	@diff -u $(INTEGRATION_DOC) $(DOCS_DIR)/integration_compact.rst \
		|| { echo "FAIL check-docs-compact: the compact pin tables of $(INTEGRATION_DOC) differ from $(COMPACT_DEF), run make docs-compact"; false; }
	@echo "PASS check-docs-compact: the compact pin tables of $(INTEGRATION_DOC) match $(COMPACT_DEF)"
