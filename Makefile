# ============================================================================
# Makefile : synthesis and physical flow of both levels
# ============================================================================

THREADS     ?= 8
BUILD       ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
YOSYS       ?= yosys
OPENROAD    ?= openroad
PYTHON      ?= python3
PYTHON_EXE  ?= python3

SLICE       := channel_slice
TOP         := hollowware

export THREADS PLATFORM_DIR

# Yosys's abc hangs where TERM is unset or dumb, or TMPDIR is long.
YOSYS_ENV   := TERM=xterm TMPDIR=/tmp
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all slice top ci-flow clean-slice clean-top \
        synth-slice floorplan-slice global-place-slice repair-slice place-slice abstract-slice report-slice \
        cts-slice global-route-slice route-slice final-slice gds-slice views-slice handoff-slice \
        synth-top floorplan-top global-place-top repair-top place-top report-top \
        cts-top global-route-top route-top final-top gds-top views-top handoff-top \
        check-floorplan-slice check-floorplan-top test-floorplan-check test-flop-names-check

all: slice top

# ----------------------------------------------------------------------------
# Stage chain
# ----------------------------------------------------------------------------
# One checkpoint per stage under build/LEVEL; a stage reruns when its input
# checkpoint, its scripts, the level's settings or the constraints change.
FLOW_COMMON = flow/platform.tcl flow/common.tcl flow/checks.tcl

# Stages follow the content of their sources, not their dates: each source
# has a checksum file under build/sums that is rewritten only when the
# checksum changes, and the stages depend on those files.
sum = $(patsubst %,$(BUILD)/sums/%.sum,$(1))

$(BUILD)/sums/%.sum: %
	@mkdir -p $(@D)
	@sha1sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define stage_rules
$(BUILD)/$(1)/1_synth.v: $(call sum,flow/synth.tcl) $(call sum,flow/abc_delay.script) $(call sum,flow/platform.tcl) $(call sum,flow/$(1)/settings.tcl) $(call sum,$(2))
	@mkdir -p $(BUILD)/$(1)/logs
	cd $(CURDIR) && $(YOSYS_ENV) LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) \
	  $(YOSYS) -c flow/synth.tcl -l $(BUILD)/$(1)/logs/1_synth.log > /dev/null
	@$(PYTHON) scripts/check_flop_names.py --top $(1) --registers $(BUILD)/$(1)/reports/rtl_registers.json \
	  --netlist $(BUILD)/$(1)/1_synth.v > $(BUILD)/$(1)/reports/flop_names.txt; status=$$$$?; \
	  cat $(BUILD)/$(1)/reports/flop_names.txt; \
	  if [ $$$$status -ne 0 ]; then mv $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/1_synth.bad_names.v; exit 1; fi

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(call sum,flow/floorplan.tcl) $(call sum,flow/scan_swap.tcl) \
    $(call sum,flow/$(1)/floorplan.tcl) $(call sum,flow/$(1)/pdn.tcl) $(call sum,flow/$(1)/settings.tcl) $(call sum,$(FLOW_COMMON)) $(call sum,constraints/$(1).func.sdc) $(3)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/$(1)/3_1_global_place.odb: $(BUILD)/$(1)/2_floorplan.odb $(call sum,flow/global_place.tcl) $(call sum,flow/$(1)/pins.tcl)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/3_1_global_place.log flow/global_place.tcl

$(BUILD)/$(1)/3_2_repair_design.odb: $(BUILD)/$(1)/3_1_global_place.odb $(call sum,flow/repair_design.tcl)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/3_2_repair_design.log flow/repair_design.tcl

$(BUILD)/$(1)/reports/func.summary.txt: $(BUILD)/$(1)/3_3_detail_place.odb $(call sum,flow/report_place.tcl) $(call sum,flow/path_summary.tcl)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/3_5_report.log flow/report_place.tcl

$(BUILD)/$(1)/3_3_detail_place.odb: $(BUILD)/$(1)/3_2_repair_design.odb $(call sum,flow/detail_place.tcl) $(call sum,flow/place_mirror.tcl) $(call sum,flow/crossings.tcl) $(call sum,flow/congestion.tcl)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/3_3_detail_place.log flow/detail_place.tcl
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/3_3_place_mirror.log flow/place_mirror.tcl
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/3_4_congestion.log flow/congestion.tcl
endef

# Clock tree, routing, final database, GDS and views. The final reports run
# one session per mode and corner, and the slow corner's sessions write the
# SDC of their mode. Argument 2 is the layout of the blocks inside the level,
# argument 3 the level whose constraints it uses, if not its own.
CLOCK_CORNERS := slow typical fast
FINAL_REPORTS := func_slow func_typical func_fast shift_slow shift_typical shift_fast
VIEW_CORNERS  := slow typical fast
ABSTRACT_SOURCE ?= final

define backend_rules
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/3_3_detail_place.odb $(call sum,flow/cts.tcl) $(call sum,flow/cts_mirror.tcl)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/4_cts.log flow/cts.tcl
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/4_cts_mirror.log flow/cts_mirror.tcl

$(BUILD)/$(1)/reports/clock.txt: $(BUILD)/$(1)/4_cts.odb $(call sum,scripts/clock_report.tcl)
	for corner in $(CLOCK_CORNERS); do \
	  LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) STAGE=4_cts CLOCK_CORNER=$$$$corner CLOCK_CORNERS="$(CLOCK_CORNERS)" \
	    $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/4_clock_$$$$corner.log scripts/clock_report.tcl || exit 1; \
	done

$(BUILD)/$(1)/5_1_global_route.odb: $(BUILD)/$(1)/4_cts.odb $(call sum,flow/global_route.tcl)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/5_1_global_route.log flow/global_route.tcl

$(BUILD)/$(1)/5_2_detail_route.odb: $(BUILD)/$(1)/5_1_global_route.odb $(call sum,flow/detail_route.tcl)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/5_2_detail_route.log flow/detail_route.tcl

$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/5_2_detail_route.odb $(call sum,flow/eco.tcl) $(call sum,flow/port_registers.tcl) $(call sum,flow/mode_guard.tcl)
	rm -f $$@
	for round in 1 2 3; do \
	  LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) ECO_STEP=extract ECO_ROUND=$$$$round \
	    $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/5_3_eco_extract_$$$$round.log flow/eco.tcl || exit 1; \
	  LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) ECO_STEP=repair ECO_ROUND=$$$$round \
	    $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/5_3_eco_$$$$round.log flow/eco.tcl || exit 1; \
	done
	$(if $(filter-out $(SLICE),$(1)),LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) \
	  $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/5_3_eco_reroute.log flow/reroute.tcl)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/5_3_eco.odb $(call sum,flow/final.tcl)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/6_final.log flow/final.tcl

$(BUILD)/$(1)/reports/final_%.summary.txt: $(BUILD)/$(1)/final.odb $(call sum,flow/final.tcl) $(call sum,flow/port_registers.tcl) \
    $(call sum,constraints/$(or $(3),$(1)).shift.sdc)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) FINAL_MODE=$$(word 1,$$(subst _, ,$$*)) FINAL_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/6_report_$$*.log flow/final.tcl

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(call sum,scripts/write_gds.py) $(2)
	$(PYTHON_EXE) scripts/write_gds.py --level-dir $(BUILD)/$(1) --platform $(PLATFORM_DIR) \
	  > $(BUILD)/$(1)/logs/6_gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
	tail -n 1 $(BUILD)/$(1)/logs/6_gds.log

# One corner per session: with several loaded, every model takes the slow
# clock-to-output.
$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/$(ABSTRACT_SOURCE).odb $(call sum,flow/abstract.tcl)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) VIEW=lef SOURCE=$(ABSTRACT_SOURCE) \
	  $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/abstract_lef.log flow/abstract.tcl

$(BUILD)/$(1)/abstract/$(1).%.lib: $(BUILD)/$(1)/$(ABSTRACT_SOURCE).odb $(call sum,flow/abstract.tcl) $(call sum,constraints/$(or $(3),$(1)).func.sdc)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) VIEW=$$* SOURCE=$(ABSTRACT_SOURCE) \
	  $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/abstract_$$*.log flow/abstract.tcl
endef

SLICE_RTL := $(wildcard rtl/lib/*.sv rtl/slice/*.sv)
TOP_RTL   := $(SLICE_RTL) $(wildcard rtl/top/*.sv)
SLICE_VIEWS := $(BUILD)/$(SLICE)/abstract/$(SLICE).lef \
               $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(SLICE)/abstract/$(SLICE).$(corner).lib)

$(eval $(call stage_rules,$(SLICE),$(SLICE_RTL),$(call sum,flow/$(TOP)/settings.tcl)))
$(eval $(call stage_rules,$(TOP),$(TOP_RTL),$(SLICE_VIEWS)))
$(eval $(call backend_rules,$(SLICE),))
$(eval $(call backend_rules,$(TOP),$(BUILD)/$(SLICE)/final.gds))
$(BUILD)/$(TOP)/4_cts.odb: $(call sum,flow/hollowware/clock.tcl) $(call sum,flow/port_registers.tcl)
$(BUILD)/$(TOP)/5_3_eco.odb: $(call sum,flow/reroute.tcl)
$(BUILD)/$(TOP)/3_1_global_place.odb: $(call sum,flow/hollowware/groups.tcl) $(call sum,flow/port_registers.tcl)

# Level targets: $(1) level, $(2) suffix
define level_targets
cts-$(2):          $(BUILD)/$(1)/4_cts.odb $(BUILD)/$(1)/reports/clock.txt
global-route-$(2): $(BUILD)/$(1)/5_1_global_route.odb
route-$(2):        $(BUILD)/$(1)/5_2_detail_route.odb
eco-$(2):          $(BUILD)/$(1)/5_3_eco.odb
final-$(2):        $(BUILD)/$(1)/final.odb $(foreach report,$(FINAL_REPORTS),$(BUILD)/$(1)/reports/final_$(report).summary.txt)
gds-$(2):          $(BUILD)/$(1)/final.gds
views-$(2):        $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/abstract/$(1).$(corner).lib)
handoff-$(2):      final-$(2) gds-$(2) views-$(2)
	@cd $(BUILD)/$(1) && ls -l final.gds final.v final.*.spef final.func.sdc final.shift.sdc \
	  abstract/$(1).lef $(foreach corner,$(VIEW_CORNERS),abstract/$(1).$(corner).lib)
endef

$(eval $(call level_targets,$(SLICE),slice))
$(eval $(call level_targets,$(TOP),top))

# ----------------------------------------------------------------------------
# channel_slice
# ----------------------------------------------------------------------------
synth-slice:        $(BUILD)/$(SLICE)/1_synth.v
floorplan-slice:    $(BUILD)/$(SLICE)/2_floorplan.odb
global-place-slice: $(BUILD)/$(SLICE)/3_1_global_place.odb
repair-slice:       $(BUILD)/$(SLICE)/3_2_repair_design.odb
place-slice:        $(BUILD)/$(SLICE)/3_3_detail_place.odb
abstract-slice:     $(SLICE_VIEWS)
report-slice:       $(BUILD)/$(SLICE)/reports/func.summary.txt
slice:              place-slice report-slice abstract-slice check-floorplan-slice

check-floorplan-slice: $(BUILD)/$(SLICE)/3_3_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(SLICE) --def $(BUILD)/$(SLICE)/3_3_detail_place.def

clean-slice:
	rm -rf $(BUILD)/$(SLICE)

# ----------------------------------------------------------------------------
# hollowware
# ----------------------------------------------------------------------------
synth-top:          $(BUILD)/$(TOP)/1_synth.v
floorplan-top:      $(BUILD)/$(TOP)/2_floorplan.odb
global-place-top:   $(BUILD)/$(TOP)/3_1_global_place.odb
repair-top:         $(BUILD)/$(TOP)/3_2_repair_design.odb
place-top:          $(BUILD)/$(TOP)/3_3_detail_place.odb
report-top:         $(BUILD)/$(TOP)/reports/func.summary.txt
top:                place-top report-top check-floorplan-top

check-floorplan-top: $(BUILD)/$(TOP)/3_3_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(TOP) --def $(BUILD)/$(TOP)/3_3_detail_place.def

clean-top:
	rm -rf $(BUILD)/$(TOP)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# Synthesis through global placement of the slice from scratch, then the
# floorplan check on that placement and on its bad case, which must fail.
CI_DIR := $(BUILD)/ci

ci-flow:
	rm -rf $(CI_DIR)/$(SLICE)
	$(MAKE) --no-print-directory BUILD=$(CI_DIR) $(CI_DIR)/$(SLICE)/3_1_global_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(SLICE) --unlegalized --def $(CI_DIR)/$(SLICE)/3_1_global_place.def
	$(MAKE) --no-print-directory check-spares-slice-placed test-spares-check
	$(MAKE) --no-print-directory test-floorplan-check
	$(MAKE) --no-print-directory test-flop-names-check

test-floorplan-check:
	@if $(PYTHON) scripts/check_floorplan.py --level $(SLICE) \
	    --def tests/cases/floorplan/bad_slice_def.txt > $(BUILD)/check_floorplan_bad.txt 2>&1; then \
	  cat $(BUILD)/check_floorplan_bad.txt; \
	  echo "check_floorplan.py passed its bad case"; exit 1; \
	else \
	  cat $(BUILD)/check_floorplan_bad.txt; \
	  echo "check_floorplan.py failed its bad case, as it must"; \
	fi

# The flop-name check on a netlist whose array flops are named as widened
# words (as synthesis named the scoreboard's signature array up to commit
# c5ad8c0): it must fail.
test-flop-names-check:
	@if $(PYTHON) scripts/check_flop_names.py --top bad --registers tests/cases/flop_names/registers.json \
	    --netlist tests/cases/flop_names/widened.v > $(BUILD)/check_flop_names_bad.txt 2>&1; then \
	  cat $(BUILD)/check_flop_names_bad.txt; \
	  echo "check_flop_names.py passed its bad case"; exit 1; \
	else \
	  cat $(BUILD)/check_flop_names_bad.txt; \
	  echo "check_flop_names.py failed its bad case, as it must"; \
	fi
	@$(PYTHON) scripts/check_flop_names.py --top bad --registers tests/cases/flop_names/registers.json \
	    --netlist tests/cases/flop_names/by_entry.v
include ci.mk

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains are stitched inside global placement. The shift simulation reads the
# placed netlist of each level and the chain order that stitching reported.
SCAN_SOURCE ?= 3_3_detail_place
SCAN_SHIFT   = $(PYTHON) scripts/scan_shift.py --build $(BUILD) --source $(SCAN_SOURCE) --threads $(THREADS)

.PHONY: scan-sim-slice scan-sim-top test-scan-check

$(BUILD)/$(SLICE)/3_1_global_place.odb $(BUILD)/$(TOP)/3_1_global_place.odb: $(call sum,flow/scan_stitch.tcl)

# The stitch writes each level's chain report in global placement.
$(BUILD)/$(SLICE)/reports/scan_chains.txt: $(BUILD)/$(SLICE)/3_1_global_place.odb
$(BUILD)/$(TOP)/reports/scan_chains.txt: $(BUILD)/$(TOP)/3_1_global_place.odb

# Spares are inserted after global placement. Revision B moves revision A's
# spares onto its own grid.
$(BUILD)/$(SLICE)/3_1_global_place.odb: $(call sum,flow/spares.tcl) $(call sum,flow/$(SLICE)/spares.txt)
$(BUILD)/$(TOP)/3_1_global_place.odb: $(call sum,flow/spares.tcl) $(call sum,flow/$(TOP)/spares.txt)

scan-sim-slice: $(BUILD)/$(SLICE)/$(SCAN_SOURCE).odb
	$(SCAN_SHIFT) --level $(SLICE)

scan-sim-top: $(BUILD)/$(TOP)/$(SCAN_SOURCE).odb $(BUILD)/$(SLICE)/$(SCAN_SOURCE).odb
	$(SCAN_SHIFT) --level $(TOP)

# Each bad case alters a copy of the slice netlist and must fail the shift:
# exit status 1 with a failing chain. Status 2 means the check could not run.
test-scan-check: $(BUILD)/$(SLICE)/$(SCAN_SOURCE).odb
	@for case in tests/cases/scan/*.txt; do \
	  name=$$(basename $$case .txt); \
	  $(SCAN_SHIFT) --level $(SLICE) --mutate $$case --work $(BUILD)/$(SLICE)/scan_$$name \
	    > $(BUILD)/scan_check_$$name.txt 2>&1; status=$$?; \
	  grep -E "mismatch" $(BUILD)/scan_check_$$name.txt | head -n 4; \
	  grep -E "^(SCAN|bad case|scan_shift)" $(BUILD)/scan_check_$$name.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "^SCAN FAIL" $(BUILD)/scan_check_$$name.txt; then \
	    echo "scan_shift.py did not fail its bad case $$name (exit $$status)"; exit 1; \
	  fi; \
	  echo "scan_shift.py failed its bad case $$name, as it must"; \
	done
include revision_b.mk
include spares.mk
include chains.mk
include checks.mk
include eco.mk
