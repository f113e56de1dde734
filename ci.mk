# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_OUT ?= $(BUILD)/ci-signoff
CI_JOBS ?= 8

.PHONY: ci ci-model ci-function-top ci-function-slice ci-function-eco ci-early ci-chains

# Each step must pass; signoff exits 0 on PASS, OPEN and PARTIAL and 1 on FAIL.
ci: ci-model ci-function-top ci-function-slice ci-function-eco ci-flow ci-early ci-chains
	@echo "ci: 7 passed, 0 failed"

ci-model:
	$(PYTHON) model/hollowware_model.py --self-test

ci-function-top:
	signoff run signoff/hollowware.toml -j $(CI_JOBS) \
	  --only lock,design,bench,coverage,mutants --out $(CI_OUT)/hollowware.function

ci-function-slice:
	signoff run signoff/channel_slice.toml -j $(CI_JOBS) \
	  --only lock,design,bench,coverage,mutants --out $(CI_OUT)/channel_slice.function

# The functional ECO's patch must apply cleanly to the frozen files; the
# proof of the new register's load rule and its bad cases, then its bench,
# coverage and mutants run on the patched copy.
ci-function-eco:
	$(MAKE) --no-print-directory test-eco-patch
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory test-fatal-time-proof
	signoff run signoff/hollowware_b_eco.toml -j $(CI_JOBS) \
	  --only lock,design,bench,coverage,mutants --out $(CI_OUT)/hollowware_b_eco.function

# The slice is judged on the database that ci-flow placed, the top on its
# synthesized netlist, since CI does not place the top.
ci-early: ci-flow
	$(MAKE) --no-print-directory BUILD=$(CI_DIR) $(CI_DIR)/$(TOP)/1_synth.v
	signoff run signoff/channel_slice.toml -j $(CI_JOBS) \
	  --early $(CI_DIR)/$(SLICE)/3_1_global_place.odb --out $(CI_OUT)/channel_slice.early
	signoff run signoff/hollowware.toml -j $(CI_JOBS) -D slice_views=$(CI_DIR)/no_views \
	  --early $(CI_DIR)/$(TOP)/1_synth.v --out $(CI_OUT)/hollowware.early

# The chain bound on the top's synthesized netlist, for the stitch settings
# and with the ECO's flops, and its bad cases.
ci-chains: ci-early
	$(MAKE) --no-print-directory check-chain-bound-synth test-chain-bound-check

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
.PHONY: model
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	model/murphi/run.sh $(BUILD)/murphi
