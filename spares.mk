# ============================================================================
# spares.mk : spare cell clusters of every level
# ============================================================================
# Included from the Makefile after revision_b.mk, whose REVISION_B it reads
# with BUILD, PYTHON, SLICE and TOP.

SPARES_ECO    := hollowware_b_eco
SPARES_CHECK   = $(PYTHON) scripts/check_spares.py
SPARES_PLACED ?= $(BUILD)/ci/$(SLICE)/3_1_global_place.def
SPARES_CASES   = $(BUILD)/checks

.PHONY: check-spares check-spares-slice-placed test-spares-check

# ----------------------------------------------------------------------------
# Placed slice
# ----------------------------------------------------------------------------
# CI places the slice only to global placement, where the spares already
# stand on their grid points. SPARES_PLACED may name the detailed placement.
check-spares-slice-placed:
	$(SPARES_CHECK) --def $(SPARES_PLACED) --settings flow/$(SLICE)/settings.tcl

# ----------------------------------------------------------------------------
# Final levels
# ----------------------------------------------------------------------------
# Every level is checked, and any one failing fails the target. Revision B
# and the ECO read the top's mix and cluster count through their settings.
check-spares:
	@status=0; \
	for level in $(SLICE) $(TOP) $(REVISION_B) $(SPARES_ECO); do \
	  $(SPARES_CHECK) --def $(BUILD)/$$level/final.def --settings flow/$$level/settings.tcl || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Argument 1 names a bad case and 2 is its message. The check must exit 1
# with that message, which the good DEF must not give. Where argument 3
# names a check, that check must pass and the message must be the only
# failure.
define spares_failing
	@$(SPARES_CHECK) --def $(SPARES_CASES)/spares_$(1).def --settings flow/$(SLICE)/settings.tcl \
	  > $(SPARES_CASES)/spares_$(1).txt 2>&1; status=$$?; \
	cat $(SPARES_CASES)/spares_$(1).txt; \
	if [ $$status -eq 0 ]; then \
	  echo "check_spares.py passed its bad case $(1)"; exit 1; \
	elif [ $$status -ne 1 ] || ! grep -q "^FAIL $(2)" $(SPARES_CASES)/spares_$(1).txt; then \
	  echo "check_spares.py failed its bad case $(1) for another reason (exit $$status)"; exit 1; \
	elif grep -q "^FAIL $(2)" $(SPARES_CASES)/spares_good.txt; then \
	  echo "check_spares.py gives the message of its bad case $(1) on the good DEF too"; exit 1; \
	elif [ -n "$(3)" ] && grep "^FAIL" $(SPARES_CASES)/spares_$(1).txt | grep -qv "^FAIL $(2)"; then \
	  echo "check_spares.py failed its bad case $(1) on more than $(2)"; exit 1; \
	elif [ -n "$(3)" ] && ! grep -q "^PASS $(3)" $(SPARES_CASES)/spares_$(1).txt; then \
	  echo "check_spares.py did not pass $(3) on its bad case $(1)"; exit 1; \
	else \
	  echo "check_spares.py failed its bad case $(1), as it must"; \
	fi
endef

# One copy of the good placement loses the cells of cluster c05, one has the
# output of spare_c02_00 on a signal net, and one loses a whole cluster with
# its nets, the clusters above renumbered. For the last, make_bad_cases.py
# picks the cluster whose loss keeps every row point within the limit. That
# copy must fail on the cluster count alone, with coverage passing.
test-spares-check:
	@mkdir -p $(SPARES_CASES)
	@$(SPARES_CHECK) --def $(SPARES_PLACED) --settings flow/$(SLICE)/settings.tcl > $(SPARES_CASES)/spares_good.txt 2>&1; \
	  if [ $$? -eq 2 ]; then \
	    cat $(SPARES_CASES)/spares_good.txt; echo "check_spares.py cannot read the good DEF"; exit 1; \
	  fi
	$(PYTHON) tests/cases/spares/make_bad_cases.py --def $(SPARES_PLACED) --out $(SPARES_CASES) \
	  --cluster c05 --spare spare_c02_00 --pin Y
	$(call spares_failing,missing_cluster,cluster c05 incomplete)
	$(call spares_failing,connected_output,output spare_c02_00/Y drives net)
	$(call spares_failing,one_fewer,cluster count,coverage)
