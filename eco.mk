# ============================================================================
# eco.mk : functional ECO of revision B, fatal-fault time
# ============================================================================

ECO      := hollowware_b_eco
ECO_DIR   = $(BUILD)/$(ECO)
ECO_SRC   = $(ECO_DIR)/src
ECO_PATCH := eco/fatal_time.patch
ECO_RUN   = LEVEL=$(ECO) LEVEL_DIR=$(ECO_DIR) $(OPENROAD_RUN)

.PHONY: eco-source synth-top-b-eco eco-top-b-eco final-top-b-eco gds-top-b-eco handoff-top-b-eco \
        signoff-top-b-eco scan-sim-top-b-eco check-revision-b-eco flat-timing-b-eco xcheck-b-eco \
        test-eco-patch

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The base RTL, bench and model stay frozen; the patch applies to a copy.
# Synthesis runs in the copy through a link to the project's own flow.
ECO_BASE := $(wildcard rtl/lib/*.sv rtl/slice/*.sv rtl/top/*.sv) tb/hollowware_tb.sv model/hollowware_model.py

$(ECO_SRC)/applied: $(call sum,$(ECO_PATCH)) $(call sum,$(ECO_BASE))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl $(ECO_SRC)/rtl
	cp tb/hollowware_tb.sv $(ECO_SRC)/tb/
	cp model/hollowware_model.py $(ECO_SRC)/model/
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -r - < $(ECO_PATCH)
	ln -s $(CURDIR)/flow $(ECO_SRC)/flow
	touch $@

eco-source: $(ECO_SRC)/applied

# The patch must apply to the frozen files without fuzz or offset.
test-eco-patch:
	@rm -rf $(BUILD)/eco_patch_test && mkdir -p $(BUILD)/eco_patch_test/tb $(BUILD)/eco_patch_test/model
	@cp -r rtl $(BUILD)/eco_patch_test/rtl
	@cp tb/hollowware_tb.sv $(BUILD)/eco_patch_test/tb/
	@cp model/hollowware_model.py $(BUILD)/eco_patch_test/model/
	@patch -d $(BUILD)/eco_patch_test -p1 --forward -r - --fuzz=0 < $(ECO_PATCH) > $(BUILD)/eco_patch_test.txt; \
	  status=$$?; cat $(BUILD)/eco_patch_test.txt; \
	  if [ $$status -ne 0 ] || grep -qE "offset|fuzz" $(BUILD)/eco_patch_test.txt; then \
	    echo "the ECO patch does not apply cleanly"; exit 1; fi
	@echo "the ECO patch applies cleanly"

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
$(ECO_DIR)/1_synth.v: $(ECO_SRC)/applied $(call sum,flow/synth.tcl) $(call sum,flow/abc_delay.script) \
    $(call sum,flow/platform.tcl) $(call sum,flow/$(TOP)/settings.tcl)
	@mkdir -p $(ECO_DIR)/synth/logs $(ECO_DIR)/reports $(ECO_DIR)/logs
	cd $(ECO_SRC) && $(YOSYS_ENV) LEVEL=$(TOP) LEVEL_DIR=$(abspath $(ECO_DIR))/synth \
	  $(YOSYS) -c flow/synth.tcl -l $(abspath $(ECO_DIR))/logs/1_synth.log > /dev/null
	$(PYTHON) scripts/check_flop_names.py --top $(TOP) --registers $(ECO_DIR)/synth/reports/rtl_registers.json \
	  --netlist $(ECO_DIR)/synth/1_synth.v > $(ECO_DIR)/reports/flop_names.txt; status=$$?; \
	  cat $(ECO_DIR)/reports/flop_names.txt; exit $$status
	cp $(ECO_DIR)/synth/1_synth.v $@

synth-top-b-eco: $(ECO_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The start database's registers, the patched netlist's changed cones, the
# patch with its routing, then hold repair rounds, one for each mode.
ECO_MODES := func shift
ECO_CHECK_CORNERS := slow typical fast

# Status 3 from a route's session asks for another attempt in a new session
# (ECO_ROUTE, ECO_ATTEMPT); any status but 0 and 3 stops the stage.
eco_route = status=$$?; attempt=1; \
  while [ $$status -eq 3 ]; do \
    attempt=$$((attempt + 1)); \
    ECO_STEP=route ECO_ROUTE=$(1) ECO_ATTEMPT=$$attempt $(ECO_RUN) -log $(ECO_DIR)/logs/$(2)_route_$$attempt.log \
      flow/functional_eco.tcl; \
    status=$$?; \
  done; \
  [ $$status -eq 0 ]

$(ECO_DIR)/5_1_patch.odb: $(ECO_DIR)/1_synth.v $(BUILD)/$(REVISION_B)/final.odb $(BUILD)/$(TOP)/reports/scan_chains.txt \
    $(call sum,flow/functional_eco.tcl) $(call sum,flow/$(ECO)/settings.tcl) $(call sum,$(FLOW_COMMON))
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	rm -f $(ECO_DIR)/run_log.txt
	ECO_STEP=registers $(ECO_RUN) -log $(ECO_DIR)/logs/7_1_registers.log flow/functional_eco.tcl
	ECO_STEP=cones $(ECO_RUN) -log $(ECO_DIR)/logs/7_2_cones.log flow/functional_eco.tcl
	ECO_STEP=patch $(ECO_RUN) -log $(ECO_DIR)/logs/7_3_patch.log flow/functional_eco.tcl; \
	  $(call eco_route,patch,7_3_patch)

# After the rounds, the routed result is checked for nets without wires and
# every mode is timed on it; a miss keeps the database as
# 5_3_eco_missed.odb and stops the stage.
$(ECO_DIR)/5_3_eco.odb: $(ECO_DIR)/5_1_patch.odb $(call sum,flow/mode_guard.tcl)
	rm -f $@ $(ECO_DIR)/5_3_eco_missed.odb
	for mode in $(ECO_MODES); do \
	  ECO_STEP=extract ECO_MODE=$$mode $(ECO_RUN) -log $(ECO_DIR)/logs/7_4_extract_$$mode.log flow/functional_eco.tcl || exit 1; \
	  ECO_STEP=repair ECO_MODE=$$mode $(ECO_RUN) -log $(ECO_DIR)/logs/7_5_repair_$$mode.log flow/functional_eco.tcl; \
	  $(call eco_route,eco_$${mode},7_5_repair_$${mode}) || exit 1; \
	done
	ECO_STEP=check_extract $(ECO_RUN) -log $(ECO_DIR)/logs/7_6_check_extract.log flow/functional_eco.tcl \
	  || { mv $@ $(ECO_DIR)/5_3_eco_missed.odb; exit 1; }; \
	for mode in $(ECO_MODES); do for corner in $(ECO_CHECK_CORNERS); do \
	  ECO_STEP=check ECO_MODE=$$mode ECO_CORNER=$$corner $(ECO_RUN) -log $(ECO_DIR)/logs/7_6_check_$${mode}_$$corner.log \
	    flow/functional_eco.tcl || { mv $@ $(ECO_DIR)/5_3_eco_missed.odb; exit 1; }; \
	done; done

eco-top-b-eco: $(ECO_DIR)/5_3_eco.odb

# The overlap stop before the patch's first route, on the placed patch: as
# built it must pass, with one new flop moved half a row across a supply rail it must
# stop with FLW-0239.
.PHONY: test-eco-overlap
test-eco-overlap: $(ECO_DIR)/5_1_patch.odb
	@mkdir -p $(CHECKS_OUT)/eco_overlap
	@for case in built moved; do \
	  ECO_STEP=overlaps ECO_CASE=$$case ECO_PLACED=$(ECO_DIR)/5_1_patch_placed.odb $(ECO_RUN) \
	    flow/functional_eco.tcl > $(CHECKS_OUT)/eco_overlap/$$case.log 2>&1; status=$$?; \
	  grep -h "FLW-0238\|FLW-0239\|FLW-0241" $(CHECKS_OUT)/eco_overlap/$$case.log; \
	  if [ $$case = moved ] && [ $$status -ne 0 ] && grep -q "FLW-0239" $(CHECKS_OUT)/eco_overlap/$$case.log; then \
	    echo "$$case: stopped, as it must"; \
	  elif [ $$case = built ] && [ $$status -eq 0 ] && grep -q "FLW-0238" $(CHECKS_OUT)/eco_overlap/$$case.log; then \
	    echo "$$case: passed, as it must"; \
	  else \
	    echo "$$case: exit $$status, not as it must"; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Final database, reports and GDS
# ----------------------------------------------------------------------------
$(ECO_DIR)/final.odb: $(ECO_DIR)/5_3_eco.odb $(call sum,flow/final.tcl)
	$(ECO_RUN) -log $(ECO_DIR)/logs/6_final.log flow/final.tcl

$(ECO_DIR)/reports/final_%.summary.txt: $(ECO_DIR)/final.odb $(call sum,flow/final.tcl) $(call sum,flow/port_registers.tcl) \
    $(call sum,constraints/$(TOP).shift.sdc)
	LEVEL=$(ECO) LEVEL_DIR=$(ECO_DIR) FINAL_MODE=$(word 1,$(subst _, ,$*)) FINAL_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD_RUN) -log $(ECO_DIR)/logs/6_report_$*.log flow/final.tcl

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(call sum,scripts/write_gds.py) $(BUILD)/$(SLICE)/final.gds
	$(PYTHON_EXE) scripts/write_gds.py --level-dir $(ECO_DIR) --platform $(PLATFORM_DIR) \
	  > $(ECO_DIR)/logs/6_gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/6_gds.log; exit 1; }
	tail -n 1 $(ECO_DIR)/logs/6_gds.log

final-top-b-eco: $(ECO_DIR)/final.odb $(foreach report,$(FINAL_REPORTS),$(ECO_DIR)/reports/final_$(report).summary.txt)
gds-top-b-eco:   $(ECO_DIR)/final.gds
handoff-top-b-eco: final-top-b-eco gds-top-b-eco
	@cd $(ECO_DIR) && ls -l final.gds final.v final.*.spef final.func.sdc final.shift.sdc

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------
signoff-top-b-eco: handoff-top-b-eco signoff-slice
	signoff run signoff/$(ECO).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(ECO)

scan-sim-top-b-eco: $(ECO_DIR)/final.odb $(BUILD)/$(SLICE)/final.odb
	$(PYTHON) scripts/scan_shift.py --build $(BUILD) --source final --threads $(THREADS) --level $(ECO)

flat-timing-b-eco: $(foreach run,$(FLAT_RUNS),$(CHECKS_OUT)/flat_b_eco.$(run).txt)
	$(PYTHON) scripts/flat_summary.py $^

$(CHECKS_OUT)/flat_b_eco.%.txt: flow/flat_timing.tcl $(BUILD)/$(SLICE)/final.odb $(ECO_DIR)/final.odb
	@mkdir -p $(CHECKS_OUT)
	CORNER=$(word 1,$(subst ., ,$*)) MODE=$(word 2,$(subst ., ,$*)) BUILD=$(BUILD) FLAT_TOP=$(ECO) REPORT=$@.part \
	  $(STA) -no_init -no_splash -exit -threads $(THREADS) flow/flat_timing.tcl > $(CHECKS_OUT)/flat_b_eco.$*.log 2>&1
	mv $@.part $@

xcheck-b-eco: $(ECO_DIR)/final.odb
	$(PYTHON) scripts/xcheck.py --top $(ECO_DIR)/final.v --slice $(XCHECK_SLICE) --out $(CHECKS_OUT)/xcheck_b_eco
# ----------------------------------------------------------------------------
# Proof of the fatal-fault time
# ----------------------------------------------------------------------------
# fence_control's FATAL_TIME against the load rule of the interface
# specification (section 9.3), with a free 32-bit timestamp. The patched RTL
# must prove; a copy mutated by each sed script in the case folder must fail.
# Any other result, a crash or an undecided proof, fails the target.
SBY              ?= sby
FATAL_TIME_CASE  := tests/cases/fatal_time
FATAL_TIME_OUT    = $(abspath $(BUILD))/fatal_time_proof
FATAL_TIME_RTL    = $(ECO_SRC)/rtl/top/fence_control.sv

.PHONY: test-fatal-time-proof

# One run of the job on $(FATAL_TIME_OUT)/NAME.sv; sets status and result,
# the first word of sby's status file, empty when the run gave none
fatal_time_run = (cd $(FATAL_TIME_CASE) && FENCE_CONTROL=$(FATAL_TIME_OUT)/$(1).sv \
  $(SBY) -f -d $(FATAL_TIME_OUT)/$(1) fatal_time.sby) > $(FATAL_TIME_OUT)/$(1).log 2>&1; \
  status=$$?; result=$$(cut -d ' ' -f 1 $(FATAL_TIME_OUT)/$(1)/status 2>/dev/null)

test-fatal-time-proof: $(ECO_SRC)/applied
	@command -v $(SBY) > /dev/null || { echo "sby not found: the FATAL_TIME proof cannot run"; exit 1; }
	@rm -rf $(FATAL_TIME_OUT) && mkdir -p $(FATAL_TIME_OUT)
	@cp $(FATAL_TIME_RTL) $(FATAL_TIME_OUT)/proof.sv
	@$(call fatal_time_run,proof); \
	  if [ $$status -ne 0 ] || [ "$$result" != PASS ]; then \
	    tail -n 20 $(FATAL_TIME_OUT)/proof.log; \
	    echo "fatal_time proof: $${result:-no result} (sby exit $$status), not PASS"; exit 1; \
	  fi; \
	  echo "fatal_time proof: PASS"
	@for script in $(FATAL_TIME_CASE)/*.sed; do \
	  case=$$(basename $$script .sed); \
	  sed -f $$script $(FATAL_TIME_RTL) > $(FATAL_TIME_OUT)/$$case.sv; \
	  if cmp -s $(FATAL_TIME_RTL) $(FATAL_TIME_OUT)/$$case.sv; then \
	    echo "fatal_time bad case $$case: the mutation does not apply to fence_control.sv"; exit 1; \
	  fi; \
	  $(call fatal_time_run,$$case); \
	  if [ $$status -ne 2 ] || [ "$$result" != FAIL ]; then \
	    tail -n 20 $(FATAL_TIME_OUT)/$$case.log; \
	    echo "fatal_time bad case $$case: $${result:-no result} (sby exit $$status), not FAIL"; exit 1; \
	  fi; \
	  echo "fatal_time bad case $$case: FAIL, as it must"; \
	done
