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
	$(SPARES_CHECK) --def $(SPARES_PLACED) --mix flow/$(SLICE)/spares.txt

# ----------------------------------------------------------------------------
# Final levels
# ----------------------------------------------------------------------------
# Every level is checked, and any one failing fails the target. Revision B
# and the ECO carry the top's mix.
check-spares:
	@status=0; \
	$(SPARES_CHECK) --def $(BUILD)/$(SLICE)/final.def --mix flow/$(SLICE)/spares.txt || status=1; \
	for level in $(TOP) $(REVISION_B) $(SPARES_ECO); do \
	  $(SPARES_CHECK) --def $(BUILD)/$$level/final.def --mix flow/$(TOP)/spares.txt || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Argument 1 names a bad case and 2 is its message. The check must exit 1
# with that message, which the good DEF must not give.
define spares_failing
	@$(SPARES_CHECK) --def $(SPARES_CASES)/spares_$(1).def --mix flow/$(SLICE)/spares.txt \
	  > $(SPARES_CASES)/spares_$(1).txt 2>&1; status=$$?; \
	cat $(SPARES_CASES)/spares_$(1).txt; \
	if [ $$status -eq 0 ]; then \
	  echo "check_spares.py passed its bad case $(1)"; exit 1; \
	elif [ $$status -ne 1 ] || ! grep -q "^FAIL $(2)" $(SPARES_CASES)/spares_$(1).txt; then \
	  echo "check_spares.py failed its bad case $(1) for another reason (exit $$status)"; exit 1; \
	elif grep -q "^FAIL $(2)" $(SPARES_CASES)/spares_good.txt; then \
	  echo "check_spares.py gives the message of its bad case $(1) on the good DEF too"; exit 1; \
	else \
	  echo "check_spares.py failed its bad case $(1), as it must"; \
	fi
endef

# One copy of the good placement loses cluster c05, the other has the output
# of spare_c02_00 on a signal net.
test-spares-check:
	@mkdir -p $(SPARES_CASES)
	@$(SPARES_CHECK) --def $(SPARES_PLACED) --mix flow/$(SLICE)/spares.txt > $(SPARES_CASES)/spares_good.txt 2>&1; \
	  if [ $$? -eq 2 ]; then \
	    cat $(SPARES_CASES)/spares_good.txt; echo "check_spares.py cannot read the good DEF"; exit 1; \
	  fi
	$(PYTHON) tests/cases/spares/make_bad_cases.py --def $(SPARES_PLACED) --out $(SPARES_CASES) \
	  --cluster c05 --spare spare_c02_00 --pin Y
	$(call spares_failing,missing_cluster,cluster c05 incomplete)
	$(call spares_failing,connected_output,output spare_c02_00/Y drives net)
