# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

STA        ?= sta
CHECKS_OUT := $(BUILD)/checks

.PHONY: own-checks xcheck vt-share flat-timing flat-timing-b summed-drop output-spread test-own-checks power-parts

own-checks: xcheck vt-share flat-timing flat-timing-b summed-drop output-spread \
            xcheck-b-eco flat-timing-b-eco check-revision-b-eco check-spares check-chain-bound

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
XCHECK_TOP   ?= $(BUILD)/$(TOP)/final.v
XCHECK_SLICE ?= $(BUILD)/$(SLICE)/final.v

xcheck:
	$(PYTHON) scripts/xcheck.py --top $(XCHECK_TOP) --slice $(XCHECK_SLICE) --out $(CHECKS_OUT)/xcheck

# ----------------------------------------------------------------------------
# SLVT share per level
# ----------------------------------------------------------------------------
# Every delivered layout: both revisions and the fatal-time ECO make
# threshold swaps of their own. All four run, and any miss fails the target.
VT_LEVELS  = $(SLICE) $(TOP) $(REVISION_B) $(ECO)

vt-share:
	@status=0; \
	for level in $(VT_LEVELS); do \
	  $(PYTHON) scripts/vt_share.py --level $$level --def $(BUILD)/$$level/final.def || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Both levels' final netlists and extracted parasitics in one session for
# each corner and mode.
FLAT_RUNS := slow.func fast.func slow.shift fast.shift

flat-timing: $(foreach run,$(FLAT_RUNS),$(CHECKS_OUT)/flat.$(run).txt)
	$(PYTHON) scripts/flat_summary.py $^

# The final stage writes each level's netlist and SPEF with its database.
$(CHECKS_OUT)/flat.%.txt: flow/flat_timing.tcl $(BUILD)/$(SLICE)/final.odb $(BUILD)/$(TOP)/final.odb
	@mkdir -p $(CHECKS_OUT)
	CORNER=$(word 1,$(subst ., ,$*)) MODE=$(word 2,$(subst ., ,$*)) BUILD=$(BUILD) REPORT=$@.part \
	  $(STA) -no_init -no_splash -exit -threads $(THREADS) flow/flat_timing.tcl > $(CHECKS_OUT)/flat.$*.log 2>&1
	mv $@.part $@

flat-timing-b: $(foreach run,$(FLAT_RUNS),$(CHECKS_OUT)/flat_b.$(run).txt)
	$(PYTHON) scripts/flat_summary.py $^

$(CHECKS_OUT)/flat_b.%.txt: flow/flat_timing.tcl $(BUILD)/$(SLICE)/final.odb $(BUILD)/$(REVISION_B)/final.odb
	@mkdir -p $(CHECKS_OUT)
	CORNER=$(word 1,$(subst ., ,$*)) MODE=$(word 2,$(subst ., ,$*)) BUILD=$(BUILD) FLAT_TOP=$(REVISION_B) REPORT=$@.part \
	  $(STA) -no_init -no_splash -exit -threads $(THREADS) flow/flat_timing.tcl > $(CHECKS_OUT)/flat_b.$*.log 2>&1
	mv $@.part $@

# ----------------------------------------------------------------------------
# Early paths to the slice outputs
# ----------------------------------------------------------------------------
# The slice's timing model has one clock-to-output table per output, from its
# latest path. The top's SDC derates the slices' early delays to cover the
# earliest path; this check reads both paths of every output on the final
# slice and holds the derate against them in each corner. Flat timing
# checks the outcome.
SPREAD_CORNERS := slow typical fast

output-spread: $(foreach corner,$(SPREAD_CORNERS),$(CHECKS_OUT)/output_spread.$(corner).txt)
	$(PYTHON) scripts/output_spread.py --sdc constraints/$(TOP).func.sdc --sdc constraints/$(TOP).shift.sdc \
	  $(foreach corner,$(SPREAD_CORNERS),--corner $(corner):$(CHECKS_OUT)/output_spread.$(corner).txt)

$(CHECKS_OUT)/output_spread.%.txt: scripts/output_spread.tcl $(BUILD)/$(SLICE)/final.odb
	@mkdir -p $(CHECKS_OUT)
	THREADS=$(THREADS) LEVEL=$(SLICE) LEVEL_DIR=$(BUILD)/$(SLICE) CORNER=$* REPORT=$@.part \
	  $(OPENROAD_RUN) -log $(CHECKS_OUT)/output_spread.$*.log scripts/output_spread.tcl
	mv $@.part $@

# ----------------------------------------------------------------------------
# Static drop of both levels
# ----------------------------------------------------------------------------
# The drops of the slice and of the top add up on each rail; the sum is held
# to the specification's 3% from the two sign-off runs' figures.
summed-drop:
	$(PYTHON) scripts/summed_drop.py --level $(BUILD)/signoff/$(SLICE)/report.json \
	  --level $(BUILD)/signoff/$(TOP)/report.json
	$(PYTHON) scripts/summed_drop.py --level $(BUILD)/signoff/$(SLICE)/report.json \
	  --level $(BUILD)/signoff/$(REVISION_B)/report.json
	$(PYTHON) scripts/summed_drop.py --level $(BUILD)/signoff/$(SLICE)/report.json \
	  --level $(BUILD)/signoff/$(ECO)/report.json

# ----------------------------------------------------------------------------
# Power by part
# ----------------------------------------------------------------------------
# Each sign-off run's power split into standard cells, each memory type's
# Liberty power and specified addition, and the slices (integration notes,
# section 4.3). The parts must add up to the run's power.
power-parts:
	$(PYTHON) scripts/power_parts.py --run $(BUILD)/signoff/$(SLICE) \
	  --limits signoff/$(SLICE).limits.toml --name $(SLICE)
	$(PYTHON) scripts/power_parts.py --run $(BUILD)/signoff/$(TOP) \
	  --limits signoff/$(TOP).limits.toml --name $(TOP)
	$(PYTHON) scripts/power_parts.py --run $(BUILD)/signoff/$(REVISION_B) \
	  --limits signoff/$(TOP).limits.toml --name $(REVISION_B)
	$(PYTHON) scripts/power_parts.py --run $(BUILD)/signoff/$(ECO) \
	  --limits signoff/$(TOP).limits.toml --name $(ECO)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each check must fail on its bad input.
test-own-checks:
	@if $(PYTHON) scripts/vt_share.py --level bad --def tests/cases/vt/bad_slvt_def.txt; then \
	  echo "vt_share.py passed its bad case"; exit 1; \
	else echo "vt_share.py failed its bad case, as it must"; fi
	@if $(PYTHON) scripts/xcheck.py --top $(XCHECK_TOP) --slice $(XCHECK_SLICE) \
	    --out $(CHECKS_OUT)/xcheck_bad --skip-reset; then \
	  echo "xcheck.py passed without a reset"; exit 1; \
	else echo "xcheck.py failed without a reset, as it must"; fi
	@if $(PYTHON) scripts/summed_drop.py --level tests/cases/drop/slice_half.json \
	    --level tests/cases/drop/top_over.json; then \
	  echo "summed_drop.py passed its bad case"; exit 1; \
	else echo "summed_drop.py failed its bad case, as it must"; fi
	@if $(PYTHON) scripts/output_spread.py --sdc tests/cases/spread/derate_short.sdc \
	    --corner slow:tests/cases/spread/spread_slow.txt; then \
	  echo "output_spread.py passed its bad case"; exit 1; \
	else echo "output_spread.py failed its bad case, as it must"; fi
	@if $(PYTHON) scripts/power_parts.py --run tests/cases/power/run \
	    --limits signoff/$(SLICE).limits.toml --name bad; then \
	  echo "power_parts.py passed its bad case"; exit 1; \
	else echo "power_parts.py failed its bad case, as it must"; fi

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Rebuilds both levels, revision B and its functional ECO to GDS, timing
# ECOs included, runs the sign-off command on each, then the project's own
# checks. It takes hours and runs outside CI. A release run judges the
# record rows and writes none; SIGNOFF_FLAGS=--record renews them.
SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?= --release

.PHONY: signoff signoff-slice signoff-top stage-figures

.PHONY: handoff

# The own checks read the final databases and the sign-off reports, so they
# start once the sign-off runs are done; the shift simulations run on the
# final netlists, and the port register stops' cases on the final tops.
# All run, and any one failing fails the target.
signoff: signoff-slice signoff-top signoff-top-b signoff-top-b-eco
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory test-port-stops || status=1; \
	$(MAKE) --no-print-directory test-eco-overlap || status=1; \
	$(MAKE) --no-print-directory scan-sim-slice scan-sim-top scan-sim-top-b-eco SCAN_SOURCE=final || status=1; \
	$(MAKE) --no-print-directory stage-figures || status=1; \
	exit $$status

# Stage figures and final DEF checksums of every level. STAGE_REFERENCE names
# an earlier run's figures, which this build must equal.
STAGE_REFERENCE ?=

stage-figures:
	$(PYTHON) scripts/stage_figures.py --build $(BUILD) --out $(CHECKS_OUT)/stage_figures.txt \
	  $(if $(STAGE_REFERENCE),--compare $(STAGE_REFERENCE))

handoff: handoff-slice handoff-top handoff-top-b handoff-top-b-eco

signoff-slice: handoff-slice
	signoff run signoff/channel_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/channel_slice

signoff-top: handoff-top signoff-slice
	signoff run signoff/hollowware.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/hollowware

# ----------------------------------------------------------------------------
# Port register stops
# ----------------------------------------------------------------------------
# The tree stage's and the final reports' stop, run on the built databases
# with the bounds of each case: a bound below the level's figure must stop
# with FLW-0157, the flow's own bound must pass. A session that ends any
# other way fails the target.
.PHONY: test-port-stops
test-port-stops:
	@mkdir -p $(CHECKS_OUT)/port_stop
	@grep -v '^#' tests/cases/port_stop/cases.txt | while read level stage late spread expected; do \
	  [ -n "$$level" ] || continue; \
	  name=$$level.$$stage.$$late.$$spread; \
	  LEVEL=$$level LEVEL_DIR=$(BUILD)/$$level STOP_STAGE=$$stage \
	    STOP_LATE=$$(echo $$late | sed 's/^-$$//') STOP_SPREAD=$$(echo $$spread | sed 's/^-$$//') \
	    STOP_REPORT=$(CHECKS_OUT)/port_stop/$$name.tsv \
	    $(OPENROAD_RUN) scripts/port_stop_case.tcl > $(CHECKS_OUT)/port_stop/$$name.log 2>&1; status=$$?; \
	  grep -h "FLW-0156\|FLW-0157" $(CHECKS_OUT)/port_stop/$$name.log; \
	  if [ $$expected = fail ] && [ $$status -ne 0 ] && grep -q "FLW-0157" $(CHECKS_OUT)/port_stop/$$name.log; then \
	    echo "$$name: stopped, as it must"; \
	  elif [ $$expected = pass ] && [ $$status -eq 0 ] && grep -q "FLW-0156" $(CHECKS_OUT)/port_stop/$$name.log; then \
	    echo "$$name: passed, as it must"; \
	  else \
	    echo "$$name: exit $$status, expected $$expected"; exit 1; \
	  fi; \
	done
