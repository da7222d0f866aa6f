BUILD ?= build
FORMAL_DIR := $(BUILD)/formal
PROOF_SECONDS := 1800

# Each proof with a unit compares that unit with a copy changed by the proof's sed script. The reset promises
# are the assumptions of the last_victim proof, proved on the units that keep them.
PROOFS := \
  fill_waited:l1d_miss_unit \
  fill_free:l1d_miss_unit \
  last_victim:l1d_miss_unit \
  victim_valid:l1d_flush \
  reset_promises

.PHONY: proofs

proofs:
	@command -v sby > /dev/null || { echo "FAIL proofs: sby not found"; exit 1; }
	@status=0; for proof in $(PROOFS); do \
	  name=$${proof%%:*}; unit=$${proof#$$name}; unit=$${unit#:}; dir=$(FORMAL_DIR)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp rtl/*.sv tb/models/*.sv formal/*.sv formal/$$name.sby $$dir/ || exit 1; \
	  if [ -n "$$unit" ]; then \
	    sed -f formal/$$name.sed rtl/$$unit.sv > $$dir/mutated.sv || exit 1; \
	    if cmp -s rtl/$$unit.sv $$dir/mutated.sv; then echo "FAIL $$name: formal/$$name.sed changed nothing"; status=1; continue; fi; \
	    sed "s/^module $$unit\b/module $${unit}_mutant/" $$dir/mutated.sv > $$dir/$${unit}_mutant.sv || exit 1; \
	  fi; \
	  start=$$(date +%s); \
	  ( cd $$dir && timeout $(PROOF_SECONDS) sby -f --prefix run $$name.sby > sby.log 2>&1 ); result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  runs=$$(grep -c 'DONE (' $$dir/sby.log); passed=$$(grep -c 'DONE (PASS, rc=0)' $$dir/sby.log); \
	  inductions=$$(grep -c 'successful proof by k-induction' $$dir/sby.log); \
	  failed=$$(grep -o 'failed assertion [^ ]*' $$dir/sby.log | sort -u | tr '\n' ' '); \
	  if [ $$result -eq 0 ] && [ $$runs -gt 0 ] && [ $$passed -eq $$runs ] && [ $$inductions -eq $$runs ]; then \
	    echo "PASS $$name: $$runs of $$runs proved by k-induction, $$seconds s ($$dir/sby.log)"; \
	  else \
	    echo "FAIL $$name: $$passed of $$runs proved $${failed:+($$failed)}(exit $$result), $$seconds s ($$dir/sby.log)"; status=1; \
	  fi; \
	done; exit $$status
