# ============================================================================
# Makefile : synthesis and physical flow of both levels
# ============================================================================

THREADS     ?= 8
BUILD       ?= build
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
YOSYS       ?= yosys
OPENROAD    ?= openroad
PYTHON      ?= python3

SLICE       := channel_slice
TOP         := hollowware

export THREADS PLATFORM_DIR

# Yosys's abc hangs where TERM is unset or dumb, or TMPDIR is long.
YOSYS_ENV   := TERM=xterm TMPDIR=/tmp
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all slice top ci-flow clean-slice clean-top \
        synth-slice floorplan-slice global-place-slice repair-slice place-slice abstract-slice report-slice \
        synth-top floorplan-top global-place-top repair-top place-top report-top \
        check-floorplan-slice check-floorplan-top test-floorplan-check

all: slice top

# ----------------------------------------------------------------------------
# Stage chain
# ----------------------------------------------------------------------------
# One checkpoint per stage under build/LEVEL; a stage reruns when its input
# checkpoint, its scripts, the level's settings or the constraints change.
FLOW_COMMON = flow/platform.tcl flow/common.tcl flow/checks.tcl

define stage_rules
$(BUILD)/$(1)/1_synth.v: flow/synth.tcl flow/abc_delay.script flow/platform.tcl flow/$(1)/settings.tcl $(2)
	@mkdir -p $(BUILD)/$(1)/logs
	cd $(CURDIR) && $(YOSYS_ENV) LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) \
	  $(YOSYS) -c flow/synth.tcl -l $(BUILD)/$(1)/logs/1_synth.log > /dev/null

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl \
    flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/$(1)/settings.tcl $(FLOW_COMMON) constraints/$(1).func.sdc $(3)
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/$(1)/3_1_global_place.odb: $(BUILD)/$(1)/2_floorplan.odb flow/global_place.tcl flow/$(1)/pins.tcl
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/3_1_global_place.log flow/global_place.tcl

$(BUILD)/$(1)/3_2_repair_design.odb: $(BUILD)/$(1)/3_1_global_place.odb flow/repair_design.tcl
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/3_2_repair_design.log flow/repair_design.tcl

$(BUILD)/$(1)/reports/func.summary.txt: $(BUILD)/$(1)/3_3_detail_place.odb flow/report_place.tcl flow/path_summary.tcl
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/3_5_report.log flow/report_place.tcl

$(BUILD)/$(1)/3_3_detail_place.odb: $(BUILD)/$(1)/3_2_repair_design.odb flow/detail_place.tcl flow/crossings.tcl flow/congestion.tcl
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/3_3_detail_place.log flow/detail_place.tcl
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(OPENROAD_RUN) -log $(BUILD)/$(1)/logs/3_4_congestion.log flow/congestion.tcl
endef

SLICE_RTL := $(wildcard rtl/lib/*.sv rtl/slice/*.sv)
TOP_RTL   := $(SLICE_RTL) $(wildcard rtl/top/*.sv)
SLICE_VIEWS := $(BUILD)/$(SLICE)/abstract/$(SLICE).lef \
               $(BUILD)/$(SLICE)/abstract/$(SLICE).slow.lib \
               $(BUILD)/$(SLICE)/abstract/$(SLICE).fast.lib

$(eval $(call stage_rules,$(SLICE),$(SLICE_RTL),flow/$(TOP)/settings.tcl))
$(eval $(call stage_rules,$(TOP),$(TOP_RTL),$(SLICE_VIEWS)))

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

# The top's views of the slice: an abstract LEF and one Liberty model per
# corner, each written in a session of its own so that the fast model does
# not take the slow clock-to-output.
ABSTRACT_SOURCE ?= 3_3_detail_place
$(BUILD)/$(SLICE)/abstract/$(SLICE).lef: $(BUILD)/$(SLICE)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl
	LEVEL=$(SLICE) LEVEL_DIR=$(BUILD)/$(SLICE) VIEW=lef SOURCE=$(ABSTRACT_SOURCE) \
	  $(OPENROAD_RUN) -log $(BUILD)/$(SLICE)/logs/abstract_lef.log flow/abstract.tcl

$(BUILD)/$(SLICE)/abstract/$(SLICE).%.lib: $(BUILD)/$(SLICE)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl constraints/$(SLICE).func.sdc
	LEVEL=$(SLICE) LEVEL_DIR=$(BUILD)/$(SLICE) VIEW=$* SOURCE=$(ABSTRACT_SOURCE) \
	  $(OPENROAD_RUN) -log $(BUILD)/$(SLICE)/logs/abstract_$*.log flow/abstract.tcl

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
	$(MAKE) --no-print-directory test-floorplan-check

test-floorplan-check:
	@if $(PYTHON) scripts/check_floorplan.py --level $(SLICE) \
	    --def tests/cases/floorplan/bad_slice_def.txt > $(BUILD)/check_floorplan_bad.txt 2>&1; then \
	  cat $(BUILD)/check_floorplan_bad.txt; \
	  echo "check_floorplan.py passed its bad case"; exit 1; \
	else \
	  cat $(BUILD)/check_floorplan_bad.txt; \
	  echo "check_floorplan.py failed its bad case, as it must"; \
	fi
include ci.mk
