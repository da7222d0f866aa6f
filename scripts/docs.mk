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
