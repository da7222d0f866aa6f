AXI_ENABLE_DIR := $(CHECKS_DIR)/axi_enable
AXI_ENABLE_RTL ?= $(RTL)
AXI_ENABLE_CHECK := axi_enable_tb.dut.axi_enable_alternates

.PHONY: check-axi-enable

# the RTL's check of the clk_axi_en rule, on the legal enable and on one held high for a second cycle; the
# RTL runs with the kit's clock gate model, as a netlist does
check-axi-enable:
	@rm -rf $(AXI_ENABLE_DIR) && mkdir -p $(AXI_ENABLE_DIR)
	@$(call netlist_file_list,$(addprefix +define+,$(DEFINES)) $(AXI_ENABLE_RTL),$(SRAM_MODELS) \
		tests/cases/axi_enable/axi_enable_tb.sv,scripts,$(AXI_ENABLE_DIR)/files.f)

	@$(call simulate_netlist,$(AXI_ENABLE_DIR)/files.f,axi_enable_tb,,$(CHECK_THREADS)) \
		> $(AXI_ENABLE_DIR)/legal.log 2>&1; status=$$?; \
		seen=$$($(call simulation_errors,$(AXI_ENABLE_DIR)/legal.log)); \
		[ $$status -eq 0 ] && [ -z "$$seen" ] && grep -q '^enable toggled' $(AXI_ENABLE_DIR)/legal.log \
		&& echo "PASS axi_enable legal: no failure with the enable high every second cycle" \
		|| { tail -n 10 $(AXI_ENABLE_DIR)/legal.log; echo "FAIL axi_enable legal"; false; }

	@$(call simulate_netlist,$(AXI_ENABLE_DIR)/files.f,axi_enable_tb,+hold,$(CHECK_THREADS)) \
		> $(AXI_ENABLE_DIR)/hold.log 2>&1; status=$$?; \
		expected="$$(sed -n 's/^expected failure at //p' $(AXI_ENABLE_DIR)/hold.log) $(AXI_ENABLE_CHECK)"; \
		seen=$$($(call simulation_errors,$(AXI_ENABLE_DIR)/hold.log)); \
		echo "expected: $$expected"; echo "$$seen" | sed 's/^/seen:     /'; \
		[ $$status -eq 1 ] && [ "$$seen" = "$$expected" ] && grep -q '^enable held high twice' $(AXI_ENABLE_DIR)/hold.log \
		&& echo "PASS axi_enable hold: one failure, at the edge that ends the second high cycle out of reset" \
		|| { tail -n 10 $(AXI_ENABLE_DIR)/hold.log; echo "FAIL axi_enable hold"; false; }
