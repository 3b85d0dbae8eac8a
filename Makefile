# Youngberry-RLU build

BUILD = build
LEVELS = rlu_quad rlu_top

include tools/tools.mk
include flow/settings.mk
include $(foreach level,$(LEVELS),flow/$(level)/config.mk)

.PHONY: all quad top clean FORCE
.DELETE_ON_ERROR:

all: quad top

quad: $(BUILD)/rlu_quad/reports/timing.rpt $(BUILD)/rlu_quad/reports/timing.shift.rpt $(BUILD)/rlu_quad/views/rlu_quad.lef
top: $(BUILD)/rlu_top/reports/timing.rpt $(BUILD)/rlu_top/reports/timing.shift.rpt

# Content stamps
# A stamp is rewritten only when the checksum of its inputs changes, so a
# stage reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) $(1) flow/settings.mk | sha256sum > $@.new
	@echo '$(2)' | sha256sum >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# Run a tool with its log, and show the end of the log if it fails
define logged
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1 || (tail -30 $(1); echo "failed, see $(1)"; exit 1)
endef

# Level settings
define level_rules
$(1)_LIBS = $(SC_LIB) $(foreach macro,$($(1)_MACROS),$(call SRAM_LIB,$(macro)))
$(1)_MACRO_LEFS = $(foreach macro,$($(1)_MACROS),$(call SRAM_LEF,$(macro)))
$(1)_LEFS = $$($(1)_MACRO_LEFS) $($(1)_BLOCK_LEFS)
$(1)_SDCS = $(sort $(wildcard flow/sdc/$(1)*.sdc))
$(1)_ENV = DESIGN_NAME=$(1) LIB_FILES="$$($(1)_LIBS) $($(1)_VIEW_LIBS)" ADDITIONAL_LEFS="$$($(1)_LEFS)" \
  SDC_FILE=flow/sdc/$(1).func.sdc RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports

# Synthesis
$(BUILD)/$(1)/synth/synth.stamp: FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SDCS) tools/synth.tcl tools/tools.mk flow/$(1)/config.mk,$$($(1)_RTL) $$($(1)_LIBS))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/synth.stamp
	@echo "== $(1) synthesis"
	@rm -rf $$(@D)/stages
	$$(call logged,$$(@D)/synth.log,DESIGN=$(1) SYNTH_DIR=$$(@D) LIB_FILES="$$($(1)_LIBS)" \
	  LEF_FILES="$(SC_LEF) $$($(1)_MACRO_LEFS)" RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  SDC_FILE=flow/sdc/$(1).func.sdc DONT_USE_CELLS="$(SYNTH_DONT_USE)" CLOCK_GATE_CELL="$(SYNTH_CLOCK_GATE)" \
	  $(SYNTH_RUN))
	@grep -h "FLOW-040" $$(@D)/synth.log || true

# Floorplan, from the netlist
$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth/synth.v $$($(1)_BLOCK_LEFS) $$($(1)_VIEW_LIBS) FORCE
	$$(call stamp,flow/scripts/floorplan.tcl flow/scripts/common.tcl flow/scripts/tracks.tcl flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl $$($(1)_SDCS))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	@echo "== $(1) floorplan"
	$$(call logged,$(BUILD)/$(1)/logs/floorplan.log,$$($(1)_ENV) NETLIST=$(BUILD)/$(1)/synth/synth.v OUT_DB=$$@ \
	  $(PNR_RUN) flow/scripts/floorplan.tcl)

# Timing report of the placed level
$(BUILD)/$(1)/reports/timing.stamp: $(BUILD)/$(1)/dplace.odb FORCE
	$$(call stamp,flow/scripts/report.tcl flow/scripts/common.tcl flow/$(1)/settings.tcl $$($(1)_SDCS))

$(BUILD)/$(1)/reports/timing.rpt: $(BUILD)/$(1)/reports/timing.stamp
	@echo "== $(1) placed timing"
	$$(call logged,$(BUILD)/$(1)/logs/report.log,$$($(1)_ENV) IN_DB=$(BUILD)/$(1)/dplace.odb OUT_REPORT=$$@ \
	  $(PNR_RUN) flow/scripts/report.tcl)
	@grep -E "^(wns|tns|utilization|cells)" $$@ || true

$(BUILD)/$(1)/reports/timing.shift.rpt: $(BUILD)/$(1)/reports/timing.stamp
	@echo "== $(1) placed timing, shift mode"
	$$(call logged,$(BUILD)/$(1)/logs/report.shift.log,$$($(1)_ENV) SDC_FILE=flow/sdc/$(1).shift.sdc \
	  IN_DB=$(BUILD)/$(1)/dplace.odb OUT_REPORT=$$@ $(PNR_RUN) flow/scripts/report.tcl)
	@grep -E "^(wns|tns)" $$@ || true
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Layout stages
# Each stage reads the checkpoint of the stage before it with the level's
# settings, and writes its own database
define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(3).odb FORCE
	$$(call stamp,flow/scripts/$(2).tcl flow/scripts/common.tcl flow/$(1)/settings.tcl $$(wildcard flow/$(1)/$(2).tcl) $$($(1)_SDCS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@echo "== $(1) $(2)"
	$$(call logged,$(BUILD)/$(1)/logs/$(2).log,$$($(1)_ENV) IN_DB=$(BUILD)/$(1)/$(3).odb OUT_DB=$$@ \
	  $(PNR_RUN) flow/scripts/$(2).tcl)
endef
STAGES = floorplan scan grid gplace stitch dplace
$(foreach level,$(LEVELS),\
  $(foreach i,2 3 4 5 6,\
    $(eval $(call stage_rules,$(level),$(word $(i),$(STAGES)),$(word $(shell expr $(i) - 1),$(STAGES))))))

# Abstract of the placed partition for the top
$(BUILD)/rlu_quad/views/rlu_quad.stamp: $(BUILD)/rlu_quad/dplace.odb FORCE
	$(call stamp,flow/scripts/abstract.tcl flow/scripts/common.tcl)

$(BUILD)/rlu_quad/views/rlu_quad.lef: $(BUILD)/rlu_quad/views/rlu_quad.stamp
	@echo "== rlu_quad abstract"
	$(call logged,$(BUILD)/rlu_quad/logs/abstract.log,$(rlu_quad_ENV) IN_DB=$(BUILD)/rlu_quad/dplace.odb OUT_LEF=$@ \
	  $(PNR_RUN) flow/scripts/abstract.tcl)

# Slow-corner timing view of the placed partition for the top's layout
$(BUILD)/rlu_quad/views/rlu_quad_slow.stamp: $(BUILD)/rlu_quad/dplace.odb FORCE
	$(call stamp,flow/scripts/views.tcl flow/scripts/common.tcl $(rlu_quad_SDCS))

$(BUILD)/rlu_quad/views/rlu_quad_slow.lib: $(BUILD)/rlu_quad/views/rlu_quad_slow.stamp
	@echo "== rlu_quad timing view, slow corner"
	$(call logged,$(BUILD)/rlu_quad/logs/views.log,$(rlu_quad_ENV) IN_DB=$(BUILD)/rlu_quad/dplace.odb OUT_LIB=$@ \
	  $(PNR_RUN) flow/scripts/views.tcl)

# Continuous integration
# The partition through global placement and stitching, held to its
# constraints, macro rules and supply, then proved against its RTL
CI_LEVEL = rlu_quad
CI_DIR = $(BUILD)/$(CI_LEVEL)/ci
.PHONY: ci ci-checks ci-equivalence

ci: ci-function ci-checks ci-equivalence ci-early check-floorplan-rlu_quad check-floorplan-fault
	@echo "== continuous integration passed"

# Sign-off of the sources and the bench at both levels, each in its own
# folder, since a run empties its folder
CI_FUNCTION = lock,design,bench,mutants
.PHONY: ci-function ci-early
ci-function:
	@for level in $(LEVELS); do \
	  echo "== $$level sign-off: $(CI_FUNCTION)"; \
	  signoff run signoff/$$level.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-$$level || exit 1; \
	done

# Constraints of every level against the specification's limits: the placed
# partition, and the top's synthesized netlist, since CI places only the
# partition
ci-early: $(BUILD)/rlu_quad/placed.def $(BUILD)/rlu_top/synth/synth.v
	@echo "== rlu_quad early sign-off"
	@signoff run signoff/rlu_quad.toml --early $(BUILD)/rlu_quad/placed.def --out $(BUILD)/signoff/early-rlu_quad
	@echo "== rlu_top early sign-off"
	@signoff run signoff/rlu_top.toml --early $(BUILD)/rlu_top/synth/synth.v --out $(BUILD)/signoff/early-rlu_top

ci-checks: $(BUILD)/$(CI_LEVEL)/stitch.odb flow/scripts/check_constraints.tcl
	@mkdir -p $(CI_DIR)
	@for mode in func shift; do \
	  echo "== $(CI_LEVEL) checks, $$mode mode"; \
	  $(rlu_quad_ENV) SDC_FILE=flow/sdc/$(CI_LEVEL).$$mode.sdc IN_DB=$< \
	    $(PNR_RUN) flow/scripts/check_constraints.tcl > $(CI_DIR)/checks.$$mode.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(CI_DIR)/checks.$$mode.log; \
	  test $$status -eq 0 || { tail -5 $(CI_DIR)/checks.$$mode.log; exit 1; }; \
	done

$(CI_DIR)/stitch.stamp: $(BUILD)/$(CI_LEVEL)/stitch.odb FORCE
	$(call stamp,flow/scripts/netlist.tcl flow/scripts/common.tcl)

$(CI_DIR)/stitch.v: $(CI_DIR)/stitch.stamp
	@echo "== $(CI_LEVEL) netlist"
	$(call logged,$(CI_DIR)/netlist.log,$(rlu_quad_ENV) IN_DB=$(BUILD)/$(CI_LEVEL)/stitch.odb OUT_NETLIST=$@ \
	  $(PNR_RUN) flow/scripts/netlist.tcl)

ci-equivalence: $(CI_DIR)/stitch.v
	@echo "== $(CI_LEVEL) equivalence"
	@RTL_FILES="$(rlu_quad_RTL)" BLACKBOXES="$(rlu_quad_BLACKBOXES)" LIB_FILES="$(rlu_quad_LIBS)" CLOCKS="clk" RESETS="rst_n: 0" \
	  $(EQUIV_RUN) $(CI_LEVEL) $(CI_DIR)/stitch.noscan.v $(BUILD)/$(CI_LEVEL)/synth/stages $(CI_DIR)/equiv

# Floorplan and scan checks of each placed level
.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

check-floorplan-%: $(BUILD)/%/dplace.odb flow/scripts/check_floorplan.tcl
	@echo "== $* floorplan and scan checks"
	@$($*_ENV) DEF_FILE=$(BUILD)/$*/dplace.def $(PNR_RUN) flow/scripts/check_floorplan.tcl > $(BUILD)/$*/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(BUILD)/$*/logs/check_floorplan.log; \
	  test $$status -eq 0 || { tail -3 $(BUILD)/$*/logs/check_floorplan.log; exit 1; }

# Show the check failing on a partition whose link SRAM is flipped, with
# its pins turned to the north edge of the die
check-floorplan-fault: $(BUILD)/rlu_quad/dplace.odb flow/scripts/check_floorplan.tcl
	@echo "== rlu_quad floorplan check on a flipped link SRAM"
	@sed -E '/RM_IHPSG13_2P_512x32_c2_bm_bist/s/\) N ;/) FS ;/' $(BUILD)/rlu_quad/dplace.def > $(BUILD)/rlu_quad/fault.def
	@! $(rlu_quad_ENV) DEF_FILE=$(BUILD)/rlu_quad/fault.def $(PNR_RUN) flow/scripts/check_floorplan.tcl \
	  > $(BUILD)/rlu_quad/logs/check_floorplan_fault.log 2>&1
	@grep -E "^FAIL .*RM_IHPSG13_2P|^FAIL .*u_link|^FAIL .*pins on the north" $(BUILD)/rlu_quad/logs/check_floorplan_fault.log
	@echo "the check failed on the flipped SRAM, as it must"

# Placed DEF of each level for the sign-off's early checks
.PHONY: early-def early
early-def: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.def)

$(BUILD)/%/placed.def: $(BUILD)/%/dplace.odb
	@cp $(BUILD)/$*/dplace.def $@
	@echo "placed DEF for the early sign-off: $@"

early: early-def
	@for level in $(LEVELS); do signoff run signoff/$$level.toml --early $(BUILD)/$$level/placed.def || exit 1; done

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:

# Layout pictures for the documents, drawn by OpenROAD from each placed DEF
.PHONY: pictures
pictures: doc/images/rlu_quad_placed.png doc/images/rlu_top_placed.png

doc/images/%_placed.png: $(BUILD)/%/dplace.odb flow/scripts/picture.tcl
	@mkdir -p $(@D)
	@echo "== $* picture"
	$(call logged,$(BUILD)/$*/logs/picture.log,$($*_ENV) DEF_FILE=$(BUILD)/$*/dplace.def OUT_PNG=$@ \
	  RESOLUTION=$(if $(filter rlu_top,$*),4,2) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl)

# Testbench runs in the simulator, four-state, outside sign-off
SIM_RUNS = workload queues deq_done core_reset axi_reset aging sweep errors tables random
SIM_SRAM = $(foreach model,$(TABLE_SRAM) $(STAMP_SRAM) $(LINK_SRAM) RM_IHPSG13_1P_core_behavioral_bm_bist \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(model).v)
SIM_FILES = $(SIM_SRAM) tb/cells/sg13g2_slgcp_1.v $(sort $(wildcard rtl/common/*.v)) \
  $(sort $(wildcard rtl/quad/*.v)) $(sort $(wildcard rtl/top/*.v)) model/rlu_model.sv tb/rlu_tb.sv
.PHONY: sim inflight-rates
sim:
	@mkdir -p $(BUILD)/sim
	@printf '%s\n' +define+FUNCTIONAL +incdir+tb $(SIM_FILES) > $(BUILD)/sim/files.f
	@for run in $(SIM_RUNS); do \
	  $(SIM_RUN) -f $(BUILD)/sim/files.f --seed 1 +test=$$run +period_ns=8.503 > $(BUILD)/sim/$$run.log 2>&1; \
	  echo "$$run: $$(tail -1 $(BUILD)/sim/$$run.log)"; \
	  tail -1 $(BUILD)/sim/$$run.log | grep -q "^BENCH PASS" || exit 1; \
	done

# Lookup rate of the workload at each accepted INFLIGHT, from copies of the
# RTL with the parameter changed; the signed-off design keeps its one value
INFLIGHT_VALUES = 4 8 12
inflight-rates:
	@for value in $(INFLIGHT_VALUES); do \
	  dir=$(BUILD)/inflight/$$value; rm -rf $$dir; mkdir -p $$dir/quad; \
	  cp rtl/quad/*.v $$dir/quad/; \
	  sed -i -E "s/localparam INFLIGHT = [0-9]+;/localparam INFLIGHT = $$value;/" $$dir/quad/rlu_quad.v; \
	  grep -q "localparam INFLIGHT = $$value;" $$dir/quad/rlu_quad.v || { echo "INFLIGHT not found"; exit 1; }; \
	  printf '%s\n' +define+FUNCTIONAL +incdir+tb $(filter-out rtl/quad/%,$(SIM_FILES)) $$dir/quad/*.v > $$dir/files.f; \
	  $(SIM_RUN) -f $$dir/files.f --seed 1 +test=workload +period_ns=8.503 > $$dir/workload.log 2>&1; \
	  tail -1 $$dir/workload.log | grep -q "^BENCH PASS" || { echo "INFLIGHT $$value: workload failed"; exit 1; }; \
	  echo "INFLIGHT $$value: $$(grep -h '^FIGURE lookup_rate' $$dir/workload.log)"; \
	done
