# ============================================================================
# revision_b.mk : top revision B, north strip removed
# ============================================================================

REVISION_B := hollowware_b

.PHONY: floorplan-top-b global-place-top-b repair-top-b place-top-b report-top-b \
        cts-top-b global-route-top-b route-top-b eco-top-b final-top-b gds-top-b views-top-b handoff-top-b \
        check-revision-b check-revision-b-eco test-revision-b-check signoff-top-b

# ----------------------------------------------------------------------------
# Revision stage
# ----------------------------------------------------------------------------
# Revision A's global placement gives the outline, macros, taps, pins and the
# netlist with its scan chains. It is followed by its checksum, like the
# sources.
$(BUILD)/sums/$(REVISION_B)/%.sum: $(BUILD)/$(TOP)/%
	@mkdir -p $(@D)
	@sha1sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/$(REVISION_B)/2_floorplan.odb: $(BUILD)/sums/$(REVISION_B)/3_1_global_place.odb.sum \
    $(call sum,flow/$(REVISION_B)/revise.tcl) $(call sum,flow/$(REVISION_B)/settings.tcl) $(call sum,flow/$(TOP)/settings.tcl) \
    $(call sum,flow/$(TOP)/pdn.tcl) $(call sum,$(FLOW_COMMON)) $(call sum,constraints/$(TOP).func.sdc) $(SLICE_VIEWS)
	@mkdir -p $(BUILD)/$(REVISION_B)/logs
	LEVEL=$(REVISION_B) LEVEL_DIR=$(BUILD)/$(REVISION_B) $(OPENROAD_RUN) -log $(BUILD)/$(REVISION_B)/logs/2_floorplan.log flow/$(REVISION_B)/revise.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The chains come with revision A's netlist, so the scan stitch script is
# not a source of this stage.
$(BUILD)/$(REVISION_B)/3_1_global_place.odb: $(BUILD)/$(REVISION_B)/2_floorplan.odb $(call sum,flow/global_place.tcl) \
    $(call sum,flow/$(REVISION_B)/pins.tcl) $(call sum,flow/$(REVISION_B)/groups.tcl) $(call sum,flow/$(TOP)/groups.tcl) \
    $(call sum,flow/spares.tcl) $(call sum,flow/$(TOP)/spares.txt) $(call sum,flow/port_registers.tcl)
	LEVEL=$(REVISION_B) LEVEL_DIR=$(BUILD)/$(REVISION_B) $(OPENROAD_RUN) -log $(BUILD)/$(REVISION_B)/logs/3_1_global_place.log flow/global_place.tcl

$(BUILD)/$(REVISION_B)/3_2_repair_design.odb: $(BUILD)/$(REVISION_B)/3_1_global_place.odb $(call sum,flow/repair_design.tcl)
	LEVEL=$(REVISION_B) LEVEL_DIR=$(BUILD)/$(REVISION_B) $(OPENROAD_RUN) -log $(BUILD)/$(REVISION_B)/logs/3_2_repair_design.log flow/repair_design.tcl

$(BUILD)/$(REVISION_B)/3_3_detail_place.odb: $(BUILD)/$(REVISION_B)/3_2_repair_design.odb $(call sum,flow/detail_place.tcl) $(call sum,flow/place_mirror.tcl) \
    $(call sum,flow/crossings.tcl) $(call sum,flow/congestion.tcl)
	LEVEL=$(REVISION_B) LEVEL_DIR=$(BUILD)/$(REVISION_B) $(OPENROAD_RUN) -log $(BUILD)/$(REVISION_B)/logs/3_3_detail_place.log flow/detail_place.tcl
	LEVEL=$(REVISION_B) LEVEL_DIR=$(BUILD)/$(REVISION_B) $(OPENROAD_RUN) -log $(BUILD)/$(REVISION_B)/logs/3_3_place_mirror.log flow/place_mirror.tcl
	LEVEL=$(REVISION_B) LEVEL_DIR=$(BUILD)/$(REVISION_B) $(OPENROAD_RUN) -log $(BUILD)/$(REVISION_B)/logs/3_4_congestion.log flow/congestion.tcl

$(BUILD)/$(REVISION_B)/reports/func.summary.txt: $(BUILD)/$(REVISION_B)/3_3_detail_place.odb $(call sum,flow/report_place.tcl) \
    $(call sum,flow/path_summary.tcl)
	LEVEL=$(REVISION_B) LEVEL_DIR=$(BUILD)/$(REVISION_B) $(OPENROAD_RUN) -log $(BUILD)/$(REVISION_B)/logs/3_5_report.log flow/report_place.tcl

floorplan-top-b:    $(BUILD)/$(REVISION_B)/2_floorplan.odb
global-place-top-b: $(BUILD)/$(REVISION_B)/3_1_global_place.odb
repair-top-b:       $(BUILD)/$(REVISION_B)/3_2_repair_design.odb
place-top-b:        $(BUILD)/$(REVISION_B)/3_3_detail_place.odb
report-top-b:       $(BUILD)/$(REVISION_B)/reports/func.summary.txt

# ----------------------------------------------------------------------------
# Clock tree to hand-off
# ----------------------------------------------------------------------------
$(eval $(call backend_rules,$(REVISION_B),$(BUILD)/$(SLICE)/final.gds,$(TOP)))
$(BUILD)/$(REVISION_B)/4_cts.odb: $(call sum,flow/$(TOP)/clock.tcl) $(call sum,flow/port_registers.tcl)
$(BUILD)/$(REVISION_B)/5_3_eco.odb: $(call sum,flow/reroute.tcl)

cts-top-b:          $(BUILD)/$(REVISION_B)/4_cts.odb $(BUILD)/$(REVISION_B)/reports/clock.txt
global-route-top-b: $(BUILD)/$(REVISION_B)/5_1_global_route.odb
route-top-b:        $(BUILD)/$(REVISION_B)/5_2_detail_route.odb
eco-top-b:          $(BUILD)/$(REVISION_B)/5_3_eco.odb
final-top-b:        $(BUILD)/$(REVISION_B)/final.odb \
                    $(foreach report,$(FINAL_REPORTS),$(BUILD)/$(REVISION_B)/reports/final_$(report).summary.txt)
gds-top-b:          $(BUILD)/$(REVISION_B)/final.gds
views-top-b:        $(BUILD)/$(REVISION_B)/abstract/$(REVISION_B).lef \
                    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(REVISION_B)/abstract/$(REVISION_B).$(corner).lib)
handoff-top-b:      final-top-b gds-top-b views-top-b
	@cd $(BUILD)/$(REVISION_B) && ls -l final.gds final.v final.*.spef final.func.sdc final.shift.sdc abstract

# ----------------------------------------------------------------------------
# Revision check
# ----------------------------------------------------------------------------
# Pins, outline, slices, scan chains and register names of a revision B stage
# against revision A's signed-off layout. The tops' GDS are compared from the
# final stage on.
REVISION_B_STAGE ?= 3_3_detail_place
REVISION_B_GDS    = $(if $(filter final,$(REVISION_B_STAGE)),$(BUILD)/$(TOP)/final.gds $(BUILD)/$(REVISION_B)/final.gds)
REVISION_B_CHECK  = $(PYTHON) scripts/check_revision_b.py \
  --slice-lef $(BUILD)/$(SLICE)/abstract/$(SLICE).lef --slice-gds $(BUILD)/$(SLICE)/final.gds

check-revision-b: $(BUILD)/$(REVISION_B)/$(REVISION_B_STAGE).odb $(BUILD)/$(TOP)/final.odb $(SLICE_VIEWS) \
    $(BUILD)/$(SLICE)/final.gds $(REVISION_B_GDS)
	$(REVISION_B_CHECK) --revision-a $(BUILD)/$(TOP)/final.def --revision-b $(BUILD)/$(REVISION_B)/$(REVISION_B_STAGE).def \
	  $(addprefix --top-gds ,$(REVISION_B_GDS))

# The functional ECO on revision B's routed database adds the 32 flops of
# register FATAL_TIME to the top's core_clk chain. Its pins, outline and
# slices are checked against revision A; its scan chains and registers must
# be revision B's but for those flops, one run in that chain.
REVISION_B_ECO   := hollowware_b_eco
REVISION_B_ADDED  = --added 'fatal_time\[[0-9]+\]\$$_SDFFE_PN0P_' --added-chain 'scan_in[8]'

check-revision-b-eco: $(BUILD)/$(REVISION_B_ECO)/final.odb $(BUILD)/$(REVISION_B)/final.odb $(BUILD)/$(TOP)/final.odb \
    $(SLICE_VIEWS) $(BUILD)/$(SLICE)/final.gds
	$(REVISION_B_CHECK) --revision-a $(BUILD)/$(TOP)/final.def --revision-b $(BUILD)/$(REVISION_B_ECO)/final.def \
	  --eco-base $(BUILD)/$(REVISION_B)/final.def $(REVISION_B_ADDED)

# Argument 1 names a bad case, 2 is its message and 3 its command.
define revision_b_failing
	@if $(3) > $(BUILD)/checks/revision_b_$(1).txt 2>&1; then \
	  cat $(BUILD)/checks/revision_b_$(1).txt; \
	  echo "check_revision_b.py passed its bad case $(1)"; exit 1; \
	elif ! grep -q "^FAIL $(2)" $(BUILD)/checks/revision_b_$(1).txt; then \
	  cat $(BUILD)/checks/revision_b_$(1).txt; \
	  echo "check_revision_b.py failed its bad case $(1) for another reason"; exit 1; \
	else \
	  cat $(BUILD)/checks/revision_b_$(1).txt; \
	  echo "check_revision_b.py failed its bad case $(1), as it must"; \
	fi
endef

# One bad case moves a west pin of an otherwise good revision B, the other
# swaps two flops of a scan chain. Each must fail with its own message.
revision_b_bad_case = $(call revision_b_failing,$(1),$(2),$(REVISION_B_CHECK) \
  --revision-a tests/cases/revision_b/revision_a_def.txt --revision-b tests/cases/revision_b/$(1)_def.txt)

# The ECO cases add two flops to chain 8 of the good revision B excerpt.
# Argument 3 is the case's DEF if not its own, 4 further arguments.
REVISION_B_ECO_CASE = $(REVISION_B_CHECK) --revision-a tests/cases/revision_b/revision_a_def.txt \
  --eco-base tests/cases/revision_b/revision_b_def.txt $(REVISION_B_ADDED) --added-count 2
revision_b_eco_case = $(call revision_b_failing,$(1),$(2),$(REVISION_B_ECO_CASE) \
  --revision-b tests/cases/revision_b/$(or $(3),$(1))_def.txt $(4))

test-revision-b-check: $(SLICE_VIEWS) $(BUILD)/$(SLICE)/final.gds
	@mkdir -p $(BUILD)/checks
	$(call revision_b_bad_case,bad_west_pin,west pin)
	$(call revision_b_bad_case,bad_scan_order,scan chain)
	@$(REVISION_B_ECO_CASE) --revision-b tests/cases/revision_b/eco_def.txt > $(BUILD)/checks/revision_b_eco.txt 2>&1 \
	  || { cat $(BUILD)/checks/revision_b_eco.txt; echo "check_revision_b.py failed its good ECO case"; exit 1; }
	@cat $(BUILD)/checks/revision_b_eco.txt
	$(call revision_b_eco_case,eco_unexpected_register,registers added outside the allowed pattern)
	$(call revision_b_eco_case,eco_renamed_register,revision B registers missing from the ECO)
	$(call revision_b_eco_case,eco_other_chain,scan chain .* takes no added flop)
	$(call revision_b_eco_case,eco_split_run,added flops not one run)
	$(call revision_b_eco_case,eco_reordered_chain,scan chain .* without its added flops differs)
	$(call revision_b_eco_case,eco_unstitched,added flops on no scan chain)
	$(call revision_b_eco_case,eco_count,added register count 2. not 3,eco,--added-count 3)
	$(call revision_b_eco_case,eco_wrong_chain,added flops on scan chain .* not on,eco,--added-chain 'scan_in[9]')
	PYTHONPATH=scripts $(PYTHON_EXE) scripts/test_slice_layout.py --slice-gds $(BUILD)/$(SLICE)/final.gds

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The frozen check starts from revision A's final database.
signoff-top-b: handoff-top-b signoff-slice $(BUILD)/$(TOP)/final.odb
	signoff run signoff/hollowware_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/hollowware_b
	$(MAKE) --no-print-directory check-revision-b REVISION_B_STAGE=final
