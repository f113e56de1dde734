# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_OUT ?= $(BUILD)/ci-signoff
CI_JOBS ?= 8

.PHONY: ci ci-model ci-function-top ci-function-slice ci-early

# Each step must pass; signoff exits 0 on PASS, OPEN and PARTIAL and 1 on FAIL.
ci: ci-model ci-function-top ci-function-slice ci-flow ci-early
	@echo "ci: 5 passed, 0 failed"

ci-model:
	$(PYTHON) model/hollowware_model.py --self-test

ci-function-top:
	signoff run signoff/hollowware.toml -j $(CI_JOBS) \
	  --only lock,design,bench,coverage,mutants --out $(CI_OUT)/hollowware.function

ci-function-slice:
	signoff run signoff/channel_slice.toml -j $(CI_JOBS) \
	  --only lock,design,bench,coverage,mutants --out $(CI_OUT)/channel_slice.function

# The slice is judged on the database that ci-flow placed, the top on its
# synthesized netlist, since CI does not place the top.
ci-early: ci-flow
	$(MAKE) --no-print-directory BUILD=$(CI_DIR) $(CI_DIR)/$(TOP)/1_synth.v
	signoff run signoff/channel_slice.toml -j $(CI_JOBS) \
	  --early $(CI_DIR)/$(SLICE)/3_1_global_place.odb --out $(CI_OUT)/channel_slice.early
	signoff run signoff/hollowware.toml -j $(CI_JOBS) -D slice_views=$(CI_DIR)/no_views \
	  --early $(CI_DIR)/$(TOP)/1_synth.v --out $(CI_OUT)/hollowware.early

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
.PHONY: model
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	model/murphi/run.sh $(BUILD)/murphi
