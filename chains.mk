# ============================================================================
# chains.mk : scan chain length bound
# ============================================================================

CHAIN_BOUND     = $(PYTHON) scripts/check_chain_bound.py
# The fatal-time ECO adds its flops to chain 8 as one run.
CHAIN_ECO_EXTRA = 8:32
CHAIN_CASES     = tests/cases/chain_bound

.PHONY: chain-bound-netlists check-chain-bound-synth test-chain-bound-check check-chain-bound

# ----------------------------------------------------------------------------
# Synthesized netlists
# ----------------------------------------------------------------------------
# The chains that the stitch settings give on CI's netlists, for revisions A
# and B, then with the ECO's flops.
chain-bound-netlists:
	$(MAKE) --no-print-directory BUILD=$(CI_DIR) $(CI_DIR)/$(SLICE)/1_synth.v $(CI_DIR)/$(TOP)/1_synth.v

check-chain-bound-synth: chain-bound-netlists
	$(CHAIN_BOUND) netlist --top-netlist $(CI_DIR)/$(TOP)/1_synth.v --slice-netlist $(CI_DIR)/$(SLICE)/1_synth.v
	$(CHAIN_BOUND) netlist --top-netlist $(CI_DIR)/$(TOP)/1_synth.v --slice-netlist $(CI_DIR)/$(SLICE)/1_synth.v \
	  --extra $(CHAIN_ECO_EXTRA)

# Bad cases, each of which must fail with exit status 1: the top's settings
# without the runs, which leave every top core_clk flop on chain 8, runs of
# 340 flops, which take each slice chain over the bound (3,013 flops with
# the slice's 2,673), and a chain report whose row and list disagree.
test-chain-bound-check: chain-bound-netlists
	@$(CHAIN_BOUND) netlist --top-netlist $(CI_DIR)/$(TOP)/1_synth.v --slice-netlist $(CI_DIR)/$(SLICE)/1_synth.v \
	    --settings $(CHAIN_CASES)/no_runs.tcl > $(BUILD)/check_chain_bound_no_runs.txt 2>&1; status=$$?; \
	  cat $(BUILD)/check_chain_bound_no_runs.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL chain 8 holds" $(BUILD)/check_chain_bound_no_runs.txt; then \
	    echo "check_chain_bound.py did not fail its bad case no_runs (exit $$status)"; exit 1; \
	  fi; \
	  echo "check_chain_bound.py failed its bad case no_runs, as it must"
	@$(CHAIN_BOUND) netlist --top-netlist $(CI_DIR)/$(TOP)/1_synth.v --slice-netlist $(CI_DIR)/$(SLICE)/1_synth.v \
	    --settings $(CHAIN_CASES)/long_runs.tcl > $(BUILD)/check_chain_bound_long_runs.txt 2>&1; status=$$?; \
	  cat $(BUILD)/check_chain_bound_long_runs.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL chain 0 holds [0-9]* flops, above the bound of 3000" $(BUILD)/check_chain_bound_long_runs.txt; then \
	    echo "check_chain_bound.py did not fail its bad case long_runs (exit $$status)"; exit 1; \
	  fi; \
	  echo "check_chain_bound.py failed its bad case long_runs, as it must"
	@$(CHAIN_BOUND) report --report $(CHAIN_CASES)/rows_and_lists.txt --slice-report $(CHAIN_CASES)/slice_report.txt \
	    > $(BUILD)/check_chain_bound_rows.txt 2>&1; status=$$?; \
	  cat $(BUILD)/check_chain_bound_rows.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL .* in its row and .* in its list" $(BUILD)/check_chain_bound_rows.txt; then \
	    echo "check_chain_bound.py did not fail its bad case rows_and_lists (exit $$status)"; exit 1; \
	  fi; \
	  echo "check_chain_bound.py failed its bad case rows_and_lists, as it must"

# ----------------------------------------------------------------------------
# Placed chain reports
# ----------------------------------------------------------------------------
# Revision B keeps revision A's chains and report. The reports are read as
# they stand, so the stages that write them are not run from here.
check-chain-bound:
	$(CHAIN_BOUND) report --report $(BUILD)/$(TOP)/reports/scan_chains.txt \
	  --slice-report $(BUILD)/$(SLICE)/reports/scan_chains.txt
	$(CHAIN_BOUND) report --report $(BUILD)/hollowware_b_eco/reports/scan_chains.txt \
	  --slice-report $(BUILD)/$(SLICE)/reports/scan_chains.txt
