# Youngberry-RLU build

BUILD = build
LEVELS = rlu_quad rlu_top
COMPACT_LEVELS = rlu_quad_compact rlu_top_compact

include tools/tools.mk
include flow/settings.mk
include $(foreach level,$(LEVELS) $(COMPACT_LEVELS),flow/$(level)/config.mk)

# Build folder and design of each level. The compact derivative's levels
# build the same designs, from their own settings, in a folder of their own
$(foreach level,$(LEVELS) $(COMPACT_LEVELS),$(eval $(level)_DIR ?= $(BUILD)/$(level))$(eval $(level)_DESIGN ?= $(level)))

.PHONY: all quad top clean FORCE
.DELETE_ON_ERROR:

all: quad top

quad: $(BUILD)/rlu_quad/reports/timing.rpt $(BUILD)/rlu_quad/reports/timing.shift.rpt $(BUILD)/rlu_quad/final/final.gds quad-views
top: $(BUILD)/rlu_top/reports/timing.rpt $(BUILD)/rlu_top/reports/timing.shift.rpt $(BUILD)/rlu_top/final/final.gds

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
$(1)_FAST_LIBS = $(SC_FAST_LIB) $(foreach macro,$($(1)_MACROS),$(call SRAM_FAST_LIB,$(macro)))
$(1)_TYP_LIBS = $(SC_TYP_LIB) $(foreach macro,$($(1)_MACROS),$(call SRAM_TYP_LIB,$(macro)))
$(1)_MACRO_LEFS = $(foreach macro,$($(1)_MACROS),$(call SRAM_LEF,$(macro)))
$(1)_LEFS = $$($(1)_MACRO_LEFS) $($(1)_BLOCK_LEFS)
$(1)_SDCS = $(sort $(wildcard flow/sdc/$($(1)_DESIGN)*.sdc))
$(1)_ENV = DESIGN_NAME=$($(1)_DESIGN) FLOW_LEVEL=$(1) LIB_FILES="$$($(1)_LIBS) $($(1)_VIEW_LIBS)" ADDITIONAL_LEFS="$$($(1)_LEFS)" \
  FAST_LIB_FILES="$$($(1)_FAST_LIBS) $($(1)_FAST_VIEW_LIBS)" \
  SDC_FILE=flow/sdc/$($(1)_DESIGN)$(FLOW_GRADE).func.sdc RESULTS_DIR=$($(1)_DIR) REPORTS_DIR=$($(1)_DIR)/reports

# Synthesis
$($(1)_DIR)/synth/synth.stamp: FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SDCS) tools/synth.tcl tools/tools.mk flow/$(1)/config.mk,$$($(1)_RTL) $$($(1)_LIBS))

$($(1)_DIR)/synth/synth.v: $($(1)_DIR)/synth/synth.stamp
	@echo "== $(1) synthesis"
	@rm -rf $$(@D)/stages
	$$(call logged,$$(@D)/synth.log,DESIGN=$($(1)_DESIGN) SYNTH_DIR=$$(@D) LIB_FILES="$$($(1)_LIBS)" \
	  LEF_FILES="$(SC_LEF) $$($(1)_MACRO_LEFS)" RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  SDC_FILE=flow/sdc/$($(1)_DESIGN)$(FLOW_GRADE).func.sdc DONT_USE_CELLS="$(SYNTH_DONT_USE)" CLOCK_GATE_CELL="$(SYNTH_CLOCK_GATE)" \
	  $(SYNTH_RUN))
	@$(SYNTH_SUMMARY) $$(@D)/synth.log || true

# Floorplan, from the netlist
$($(1)_DIR)/floorplan.stamp: $($(1)_DIR)/synth/synth.v $$($(1)_BLOCK_LEFS) $$($(1)_VIEW_LIBS) $$($(1)_FAST_VIEW_LIBS) FORCE
	$$(call stamp,flow/scripts/floorplan.tcl flow/scripts/common.tcl flow/scripts/tracks.tcl flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl $$($(1)_FLOW_SHARED) $$($(1)_SDCS))

$($(1)_DIR)/floorplan.odb: $($(1)_DIR)/floorplan.stamp
	@echo "== $(1) floorplan"
	$$(call logged,$($(1)_DIR)/logs/floorplan.log,$$($(1)_ENV) NETLIST=$($(1)_DIR)/synth/synth.v OUT_DB=$$@ \
	  $(PNR_RUN) flow/scripts/floorplan.tcl)

# Timing report of the placed level
$($(1)_DIR)/reports/timing.stamp: $($(1)_DIR)/dplace.odb FORCE
	$$(call stamp,flow/scripts/report.tcl flow/scripts/common.tcl flow/$(1)/settings.tcl $$($(1)_SDCS))

$($(1)_DIR)/reports/timing.rpt: $($(1)_DIR)/reports/timing.stamp
	@echo "== $(1) placed timing"
	$$(call logged,$($(1)_DIR)/logs/report.log,$$($(1)_ENV) IN_DB=$($(1)_DIR)/dplace.odb OUT_REPORT=$$@ \
	  $(PNR_RUN) flow/scripts/report.tcl)
	@grep -E "^(wns|tns|utilization|cells)" $$@ || true

$($(1)_DIR)/reports/timing.shift.rpt: $($(1)_DIR)/reports/timing.stamp
	@echo "== $(1) placed timing, shift mode"
	$$(call logged,$($(1)_DIR)/logs/report.shift.log,$$($(1)_ENV) SDC_FILE=flow/sdc/$($(1)_DESIGN).shift.sdc \
	  IN_DB=$($(1)_DIR)/dplace.odb OUT_REPORT=$$@ $(PNR_RUN) flow/scripts/report.tcl)
	@grep -E "^(wns|tns)" $$@ || true
endef
$(foreach level,$(LEVELS) $(COMPACT_LEVELS),$(eval $(call level_rules,$(level))))

# Layout stages
# Each stage reads the checkpoint of the stage before it with the level's
# settings, and writes its own database. A level's own step files are named
# after the stage, and its clock procedures start with clock_
define stage_rules
$($(1)_DIR)/$(2).stamp: $($(1)_DIR)/$(3).odb FORCE
	$$(call stamp,flow/scripts/$(2).tcl flow/scripts/common.tcl flow/$(1)/settings.tcl \
	  $$(wildcard flow/$(1)/$(2).tcl flow/$(1)/$(2)_*.tcl flow/$(1)/clock_*.tcl) $$($(1)_FLOW_SHARED) $$($(1)_SDCS) \
	  $$($(1)_BLOCK_LEFS) $$($(1)_VIEW_LIBS) $$($(1)_FAST_VIEW_LIBS))

$($(1)_DIR)/$(2).odb: $($(1)_DIR)/$(2).stamp
	@echo "== $(1) $(2)"
	$$(call logged,$($(1)_DIR)/logs/$(2).log,$$($(1)_ENV) IN_DB=$($(1)_DIR)/$(3).odb OUT_DB=$$@ \
	  $$(PNR_RUN) flow/scripts/$(2).tcl)
endef
STAGES = floorplan scan grid gplace stitch dplace cts groute route fill
$(foreach level,$(LEVELS) $(COMPACT_LEVELS),\
  $(foreach i,2 3 4 5 6 7 8 9 10,\
    $(eval $(call stage_rules,$(level),$(word $(i),$(STAGES)),$(word $(shell expr $(i) - 1),$(STAGES))))))

# Detailed routing on more threads
$(BUILD)/%/route.odb: private THREADS = $(ROUTE_THREADS)

# Final database, DEF, netlist, parasitics and merged GDS of a level. The
# parasitics are the nominal extraction and one file a corner beside it
define final_rules
$($(1)_DIR)/final/final.stamp: $($(1)_DIR)/fill.odb FORCE
	$$(call stamp,flow/scripts/final.tcl flow/scripts/spef_corners.tcl flow/scripts/common.tcl flow/$(1)/settings.tcl \
	  $$($(1)_FLOW_SHARED) $$($(1)_SDCS) $$($(1)_BLOCK_LEFS) $$($(1)_VIEW_LIBS) $$($(1)_FAST_VIEW_LIBS))

$($(1)_DIR)/final/final.odb: $($(1)_DIR)/final/final.stamp
	@echo "== $(1) final"
	$$(call logged,$($(1)_DIR)/logs/final.log,$$($(1)_ENV) IN_DB=$($(1)_DIR)/fill.odb OUT_DB=$$@ \
	  $(PNR_RUN) flow/scripts/final.tcl)
	@grep -E "^(setup_wns_slow|hold_wns|drc|antenna)" $($(1)_DIR)/reports/final.rpt || true

$($(1)_DIR)/final/final.gds: $($(1)_DIR)/final/final.odb flow/scripts/gds.py $$($(1)_BLOCK_GDS)
	@echo "== $(1) GDS"
	$$(call logged,$($(1)_DIR)/logs/gds.log,klayout -zz -r flow/scripts/gds.py -rd tech_file=$(LAYER_TECH) \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $$($(1)_LEFS)" \
	  -rd gds_files="$(SC_GDS) $(foreach macro,$($(1)_MACROS),$(call SRAM_GDS,$(macro))) $$($(1)_BLOCK_GDS)" \
	  -rd in_def=$($(1)_DIR)/final/final.def -rd design=$($(1)_DESIGN) -rd out_gds=$$@)
endef
$(foreach level,$(LEVELS) $(COMPACT_LEVELS),$(eval $(call final_rules,$(level))))

# Hand-off views of the routed partition: abstract, timing views of each
# corner, each written in a session of its own from that corner's
# parasitics so that no corner's delays leak into another's, and copies of
# the netlist, parasitics and constraints
QUAD_FINAL = $(BUILD)/rlu_quad/final/final
QUAD_VIEWS = $(BUILD)/rlu_quad/views
QUAD_CORNERS = slow typ fast
rlu_quad_slow_LIBS = $(rlu_quad_LIBS)
rlu_quad_typ_LIBS = $(rlu_quad_TYP_LIBS)
rlu_quad_fast_LIBS = $(rlu_quad_FAST_LIBS)
.PHONY: quad-views
quad-views: $(QUAD_VIEWS)/rlu_quad.lef $(foreach corner,$(QUAD_CORNERS),$(QUAD_VIEWS)/rlu_quad_$(corner).lib) \
  $(QUAD_VIEWS)/rlu_quad.v $(QUAD_VIEWS)/rlu_quad.spef $(foreach corner,$(QUAD_CORNERS),$(QUAD_VIEWS)/rlu_quad_$(corner).spef) \
  $(patsubst flow/sdc/%,$(QUAD_VIEWS)/%,$(rlu_quad_SDCS))

$(QUAD_VIEWS)/rlu_quad.stamp: $(QUAD_FINAL).odb FORCE
	$(call stamp,flow/scripts/abstract.tcl flow/scripts/common.tcl)

$(QUAD_VIEWS)/rlu_quad.lef: $(QUAD_VIEWS)/rlu_quad.stamp
	@echo "== rlu_quad abstract"
	$(call logged,$(BUILD)/rlu_quad/logs/abstract.log,$(rlu_quad_ENV) IN_DB=$(QUAD_FINAL).odb OUT_LEF=$@ \
	  $(PNR_RUN) flow/scripts/abstract.tcl)

define view_rules
$(QUAD_VIEWS)/rlu_quad_$(1).stamp: $(QUAD_FINAL).odb FORCE
	$$(call stamp,$(QUAD_FINAL)_$(1).spef flow/scripts/views.tcl flow/scripts/common.tcl $(rlu_quad_SDCS),$(rlu_quad_$(1)_LIBS))

$(QUAD_VIEWS)/rlu_quad_$(1).lib: $(QUAD_VIEWS)/rlu_quad_$(1).stamp
	@echo "== rlu_quad timing view, $(1) corner"
	$$(call logged,$(BUILD)/rlu_quad/logs/views.$(1).log,$(rlu_quad_ENV) LIB_FILES="$(rlu_quad_$(1)_LIBS)" \
	  IN_DB=$(QUAD_FINAL).odb SPEF_FILE=$(QUAD_FINAL)_$(1).spef OUT_LIB=$$@ $(PNR_RUN) flow/scripts/views.tcl)
endef
$(foreach corner,$(QUAD_CORNERS),$(eval $(call view_rules,$(corner))))

$(QUAD_VIEWS)/rlu_quad.v: $(QUAD_FINAL).odb
	@mkdir -p $(@D)
	@cp $(QUAD_FINAL).v $@

$(QUAD_VIEWS)/rlu_quad.spef: $(QUAD_FINAL).odb
	@mkdir -p $(@D)
	@cp $(QUAD_FINAL).spef $@

$(QUAD_VIEWS)/rlu_quad_%.spef: $(QUAD_FINAL).odb
	@mkdir -p $(@D)
	@cp $(QUAD_FINAL)_$*.spef $@

$(QUAD_VIEWS)/%.sdc: flow/sdc/%.sdc
	@mkdir -p $(@D)
	@cp $< $@

# Everything that the sign-off of both levels reads
.PHONY: signoff-inputs
signoff-inputs: quad-views $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/synth.v $(BUILD)/$(level)/final/final.gds)

# Continuous integration
# The partition through global placement and stitching, held to its
# constraints, macro rules and supply, then proved against its RTL
CI_LEVEL = rlu_quad
CI_DIR = $(BUILD)/$(CI_LEVEL)/ci
.PHONY: ci ci-checks ci-equivalence

# The three parts share no files but the patched sources, so they run side
# by side, each target's output kept together
CI_JOBS = 4
.PHONY: ci-layout ci-faults
ci:
	@$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-function ci-layout ci-faults
	@echo "== continuous integration passed"

ci-layout: ci-checks ci-equivalence ci-early check-floorplan-rlu_quad check-floorplan-fault check-floorplan-region-fault

ci-faults: eco-src metal-src bench-fault tables-fault metal-bench-fault doorbell-wrap-fault check-xprop check-xprop-fault check-xprop-tables-fault \
  check-xprop-phases-fault invariants invariants-fault

# Sign-off of the sources and the bench of every configuration, frozen, ECO
# and metal-only, each in its own folder, since a run empties its folder.
# The later configurations leave their mutants to make signoff, which keeps
# continuous integration near 20 minutes. The 130 MHz grade's
# configurations read the metal-only change's sources and bench, which the
# metal-only configurations simulate, so they run the lock and design checks,
# as do the compact derivative's, which read the same sources and bench
CI_FUNCTION = lock,design,bench,coverage,mutants
CI_FUNCTION_ECO = lock,design,bench,coverage
CI_FUNCTION_GRADE = lock,design
.PHONY: ci-function ci-early
ci-function: eco-src metal-src
	@for config in $(LEVELS); do \
	  echo "== $$config sign-off: $(CI_FUNCTION)"; \
	  signoff run signoff/$$config.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-$$config || exit 1; \
	done
	@for config in $(addsuffix _eco,$(LEVELS)) $(addsuffix _metal,$(LEVELS)); do \
	  echo "== $$config sign-off: $(CI_FUNCTION_ECO)"; \
	  signoff run signoff/$$config.toml --only $(CI_FUNCTION_ECO) --out $(BUILD)/signoff/ci-$$config || exit 1; \
	done
	@for config in $(addsuffix _130,$(LEVELS)) $(addsuffix _compact,$(LEVELS)); do \
	  echo "== $$config sign-off: $(CI_FUNCTION_GRADE)"; \
	  signoff run signoff/$$config.toml --only $(CI_FUNCTION_GRADE) --out $(BUILD)/signoff/ci-$$config || exit 1; \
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
.PHONY: check-floorplan check-floorplan-fault check-floorplan-region-fault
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

# Show the check failing on a partition placed as if the scanner had no
# region, here with one of the scanner's registers moved to the middle of
# the core, and with one spare gate's input taken off its tie cell
check-floorplan-region-fault: $(BUILD)/rlu_quad/dplace.odb flow/scripts/check_floorplan.tcl
	@echo "== rlu_quad floorplan check on a scanner register outside its region and a spare input left open"
	@sed -E -e '/^ *- u_aging\.check1_valid\S* /s/\( [0-9]+ [0-9]+ \)/( 680160 340200 )/' \
	  -e 's/\( spare_header_0 A \) //' $(BUILD)/rlu_quad/dplace.def > $(BUILD)/rlu_quad/region_fault.def
	@! cmp -s $(BUILD)/rlu_quad/dplace.def $(BUILD)/rlu_quad/region_fault.def || { echo "no scanner register found to move"; exit 1; }
	@! $(rlu_quad_ENV) DEF_FILE=$(BUILD)/rlu_quad/region_fault.def $(PNR_RUN) flow/scripts/check_floorplan.tcl \
	  > $(BUILD)/rlu_quad/logs/check_floorplan_region_fault.log 2>&1
	@grep -E "^FAIL .*cells of the scanner group inside its region" $(BUILD)/rlu_quad/logs/check_floorplan_region_fault.log
	@grep -E "^FAIL spare island header has every input on a tie cell" $(BUILD)/rlu_quad/logs/check_floorplan_region_fault.log
	@echo "the check failed on the register outside the scanner region and on the open spare input, as it must"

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
pictures: doc/images/rlu_quad_placed.png doc/images/rlu_top_placed.png doc/images/rlu_quad_routed.png \
  doc/images/rlu_top_routed.png doc/images/rlu_quad_eco_cells.png doc/images/rlu_quad_map.png doc/images/rlu_quad_metal_map.png \
  compact-pictures

# The metal-only change: the cells round it, the spare cells and the one it
# uses, the cells whose pins it moved, the removed wires and the new ones
doc/images/rlu_quad_metal_map.png: $(BUILD)/metal/rlu_quad/final/final.gds $(METAL_EDIT) flow/scripts/metal_map.py \
  flow/scripts/partition_map.py
	@mkdir -p $(@D)
	@echo "== rlu_quad map of the metal-only change"
	@python3 flow/scripts/metal_map.py --before $(BUILD)/eco/rlu_quad/final/final.def \
	  --after $(BUILD)/metal/rlu_quad/final/final.def --lef $(SC_LEF) $(rlu_quad_MACRO_LEFS) \
	  --edits $(METAL_EDIT) --out $@

# Map of the ECO's partition: the scanner region and its cells, the spare
# islands and the ECO's added cells, drawn from the routed DEF
doc/images/rlu_quad_map.png: $(BUILD)/eco/rlu_quad/final/final.gds flow/scripts/partition_map.py
	@mkdir -p $(@D)
	@echo "== rlu_quad map of the scanner region, spare islands and ECO cells"
	@python3 flow/scripts/partition_map.py --def $(BUILD)/eco/rlu_quad/final/final.def \
	  --lef $(SC_LEF) $(rlu_quad_MACRO_LEFS) --added $(BUILD)/eco/rlu_quad/reports/changed_cells.txt --out $@

# The ECO's added cells alone, with the partition's SRAMs
doc/images/rlu_quad_eco_cells.png: $(BUILD)/eco/rlu_quad/final/final.gds flow/scripts/eco_cells_def.py flow/scripts/picture.tcl
	@mkdir -p $(@D) $(BUILD)/eco/rlu_quad/picture
	@echo "== rlu_quad ECO cells picture"
	@python3 flow/scripts/eco_cells_def.py $(BUILD)/eco/rlu_quad/final/final.def \
	  $(BUILD)/eco/rlu_quad/reports/changed_cells.txt $(BUILD)/eco/rlu_quad/picture/eco_cells.def
	$(call logged,$(BUILD)/eco/rlu_quad/logs/picture.log,$(rlu_quad_ENV) DEF_FILE=$(BUILD)/eco/rlu_quad/picture/eco_cells.def \
	  OUT_PNG=$@ RESOLUTION=2 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl)

doc/images/%_routed.png: $(BUILD)/%/final/final.gds flow/scripts/picture.tcl
	@mkdir -p $(@D)
	@echo "== $* routed picture"
	$(call logged,$(BUILD)/$*/logs/picture_routed.log,$($*_ENV) DEF_FILE=$(BUILD)/$*/final/final.def OUT_PNG=$@ \
	  RESOLUTION=$(if $(filter rlu_top,$*),4,2) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl)

doc/images/%_placed.png: $(BUILD)/%/dplace.odb flow/scripts/picture.tcl
	@mkdir -p $(@D)
	@echo "== $* picture"
	$(call logged,$(BUILD)/$*/logs/picture.log,$($*_ENV) DEF_FILE=$(BUILD)/$*/dplace.def OUT_PNG=$@ \
	  RESOLUTION=$(if $(filter rlu_top,$*),4,2) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl)

# Testbench runs in the simulator, four-state, outside sign-off. The RTL
# instantiates two kit cells, whose models are the project's own
CELL_MODELS = tb/cells/sg13g2_slgcp_1.v model/cells/sg13g2_mux2_1.v
SIM_RUNS = workload queues,deq_done core_reset,axi_reset,survivors,reset_handshakes aging sweep errors tables link_reset,stamp_reset link_traffic,stopped_queue random
SIM_SRAM = $(foreach model,$(TABLE_SRAM) $(STAMP_SRAM) $(LINK_SRAM) RM_IHPSG13_1P_core_behavioral_bm_bist \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(model).v)
SIM_FILES = $(SIM_SRAM) $(CELL_MODELS) $(sort $(wildcard rtl/common/*.v)) \
  $(sort $(wildcard rtl/quad/*.v)) $(sort $(wildcard rtl/top/*.v)) model/rlu_model.sv tb/rlu_tb.sv
.PHONY: sim bench-fault tables-fault inflight-rates
sim:
	@mkdir -p $(BUILD)/sim
	@printf '%s\n' +define+FUNCTIONAL +incdir+tb $(SIM_FILES) > $(BUILD)/sim/files.f
	@for run in $(SIM_RUNS); do \
	  $(SIM_RUN) -f $(BUILD)/sim/files.f --seed 1 +test=$$run +period_ns=8.503 > $(BUILD)/sim/$$run.log 2>&1; \
	  echo "$$run: $$(tail -1 $(BUILD)/sim/$$run.log)"; \
	  tail -1 $(BUILD)/sim/$$run.log | grep -q "^BENCH PASS" || exit 1; \
	done

# Show the bench failing on a copy of the partition that takes a header at
# its port and never enqueues it when it carries the fields of the bench's
# directed marker headers, which link_reset sends among random traffic
BENCH_FAULT = $(BUILD)/bench-fault
bench-fault:
	@rm -rf $(BENCH_FAULT)
	@mkdir -p $(BENCH_FAULT)/quad
	@cp rtl/quad/*.v $(BENCH_FAULT)/quad/
	@sed -i "s/wire in_push = hdr_in_valid & hdr_in_ready;/wire in_push = hdr_in_valid \& hdr_in_ready \& (hdr_in_data[35:9] != {4'h3, 16'h5a5a, 7'h55});/" \
	  $(BENCH_FAULT)/quad/rlu_quad_header.v
	@! cmp -s rtl/quad/rlu_quad_header.v $(BENCH_FAULT)/quad/rlu_quad_header.v || { echo "no header push found to break"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL +incdir+tb $(SIM_FILES) > $(BENCH_FAULT)/rtl.f
	@printf '%s\n' +define+FUNCTIONAL +incdir+tb $(filter-out rtl/quad/%,$(SIM_FILES)) $(BENCH_FAULT)/quad/*.v > $(BENCH_FAULT)/fault.f
	@echo "== link_reset on the RTL and on the copy that drops marker headers, logs in $(BENCH_FAULT)"
	@$(SIM_RUN) -f $(BENCH_FAULT)/rtl.f --seed 1 +test=link_reset +period_ns=8.503 > $(BENCH_FAULT)/rtl.log 2>&1 & \
	  $(SIM_RUN) -f $(BENCH_FAULT)/fault.f --seed 1 +test=link_reset +period_ns=8.503 > $(BENCH_FAULT)/fault.log 2>&1; wait
	@echo "RTL: $$(tail -1 $(BENCH_FAULT)/rtl.log)"
	@tail -1 $(BENCH_FAULT)/rtl.log | grep -q "^BENCH PASS"
	@echo "copy that drops marker headers: $$(tail -1 $(BENCH_FAULT)/fault.log)"
	@grep -m 2 "^ERROR [0-9]" $(BENCH_FAULT)/fault.log
	@tail -1 $(BENCH_FAULT)/fault.log | grep -q "^BENCH FAIL"
	@echo "the bench failed on the dropped marker headers, as it must"

# Show the workload's full route set failing on a copy of the lookup lane
# that drops bit 1 of the level-1 table number for IDs whose low byte has
# bit 4 set, so that tables 2 and 3 read tables 0 and 1 from entry 16 on.
# The small route set writes low bytes 0 to 15 only
TABLES_FAULT = $(BUILD)/tables-fault
tables-fault:
	@rm -rf $(TABLES_FAULT)
	@mkdir -p $(TABLES_FAULT)/top
	@cp rtl/top/*.v $(TABLES_FAULT)/top/
	@sed -i "s/assign bank_addr = {level0_word\[1:0\], s2_id\[7:2\]};/assign bank_addr = {level0_word[1] \& ~s2_id[4], level0_word[0], s2_id[7:2]};/" \
	  $(TABLES_FAULT)/top/rlu_lookup_lane.v
	@! cmp -s rtl/top/rlu_lookup_lane.v $(TABLES_FAULT)/top/rlu_lookup_lane.v || { echo "no level-1 bank address found to break"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL +incdir+tb $(SIM_FILES) > $(TABLES_FAULT)/rtl.f
	@printf '%s\n' +define+FUNCTIONAL +incdir+tb $(filter-out rtl/top/%,$(SIM_FILES)) $(TABLES_FAULT)/top/*.v > $(TABLES_FAULT)/fault.f
	@echo "== workload on the RTL and on the copy that loses a level-1 table bit, logs in $(TABLES_FAULT)"
	@$(SIM_RUN) -f $(TABLES_FAULT)/rtl.f --seed 1 +test=workload +period_ns=8.503 > $(TABLES_FAULT)/rtl.log 2>&1 & \
	  $(SIM_RUN) -f $(TABLES_FAULT)/fault.f --seed 1 +test=workload +period_ns=8.503 > $(TABLES_FAULT)/fault.log 2>&1; wait
	@echo "RTL: $$(tail -1 $(TABLES_FAULT)/rtl.log)"
	@tail -1 $(TABLES_FAULT)/rtl.log | grep -q "^BENCH PASS"
	@echo "copy that loses a level-1 table bit: $$(tail -1 $(TABLES_FAULT)/fault.log)"
	@grep -m 2 "^ERROR [0-9]" $(TABLES_FAULT)/fault.log
	@tail -1 $(TABLES_FAULT)/fault.log | grep -q "^BENCH FAIL"
	@echo "the full route set caught the lost table bit, as it must"

# Design invariants that the surviving mutants' reasons rest on, held in
# every run of the frozen, ECO and metal-only benches by checkers bound to
# the RTL modules. A checker reports through $error and its message starts
# with "invariant:", so a run fails on either
INVARIANTS = $(BUILD)/invariants
INVARIANT_CHECKERS = checks/bench_invariants.sv
define invariant_runs
	@mkdir -p $(INVARIANTS)/$(1)
	@printf '%s\n' +define+FUNCTIONAL +incdir+$(2) $(3) $(INVARIANT_CHECKERS) > $(INVARIANTS)/$(1)/files.f
	@for run in $(4); do \
	  log=$(INVARIANTS)/$(1)/$$run.log; \
	  $(SIM_RUN) -f $(INVARIANTS)/$(1)/files.f --seed 1 +test=$$run +period_ns=8.503 > $$log 2>&1; \
	  status=$$?; \
	  echo "$(1) $$run: $$(tail -1 $$log)"; \
	  if grep -m 3 "invariant:" $$log; then exit 1; fi; \
	  test $$status -eq 0 || { echo "the simulator exited with $$status"; exit 1; }; \
	  tail -1 $$log | grep -q "^BENCH PASS" || exit 1; \
	done

endef

.PHONY: invariants invariants-fault
invariants: eco-src metal-src $(INVARIANT_CHECKERS)
	@echo "== design invariants in every bench run, logs in $(INVARIANTS)"
	$(call invariant_runs,frozen,tb,$(SIM_FILES),$(SIM_RUNS))
	$(call invariant_runs,eco,$(ECO_SRC)/tb,$(ECO_SIM_FILES),$(ECO_SIM_RUNS))
	$(call invariant_runs,metal,$(METAL_SRC)/tb,$(METAL_SIM_FILES),$(METAL_SIM_RUNS))
	@echo "every invariant held in every run"

# Show each checker failing on a copy of the RTL that breaks its invariant
INVARIANTS_FAULT = $(BUILD)/invariants-fault
INVARIANT_FAULTS = read-enable pop-hazard stale-purge
INVARIANT_FILE_read-enable = rtl/common/rlu_sram_2p_512x32.v
INVARIANT_SED_read-enable = s/a_read <= a_en \& ~a_write;/a_read <= a_en;/
INVARIANT_RUN_read-enable = queues
INVARIANT_SAYS_read-enable = read-data load enable
INVARIANT_FILE_pop-hazard = rtl/quad/rlu_quad_link_sched.v
INVARIANT_SED_pop-hazard = s/          addr <= write_a_addr;/          addr <= pop_addr;/
INVARIANT_RUN_pop-hazard = workload
INVARIANT_SAYS_pop-hazard = free-list pop
INVARIANT_FILE_stale-purge = rtl/quad/rlu_quad_dequeue.v
INVARIANT_SED_stale-purge = s/(purge_stale | start_stopped | ~start_nonempty | (start_head != purge_desc))/(start_stopped | ~start_nonempty)/
INVARIANT_RUN_stale-purge = aging
INVARIANT_SAYS_stale-purge = starts after its head changed

define invariant_fault
	@mkdir -p $(INVARIANTS_FAULT)/$(1)/rtl
	@sed "$(INVARIANT_SED_$(1))" $(INVARIANT_FILE_$(1)) > $(INVARIANTS_FAULT)/$(1)/rtl/$(notdir $(INVARIANT_FILE_$(1)))
	@! cmp -s $(INVARIANT_FILE_$(1)) $(INVARIANTS_FAULT)/$(1)/rtl/$(notdir $(INVARIANT_FILE_$(1))) || { \
	  echo "$(1): the edit found nothing to change"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL +incdir+tb $(filter-out $(INVARIANT_FILE_$(1)),$(SIM_FILES)) \
	  $(INVARIANTS_FAULT)/$(1)/rtl/$(notdir $(INVARIANT_FILE_$(1))) $(INVARIANT_CHECKERS) > $(INVARIANTS_FAULT)/$(1)/files.f
	@$(SIM_RUN) -f $(INVARIANTS_FAULT)/$(1)/files.f --seed 1 +test=$(INVARIANT_RUN_$(1)) +period_ns=8.503 \
	  > $(INVARIANTS_FAULT)/$(1)/run.log 2>&1; true
	@echo "$(1): $(INVARIANT_RUN_$(1)) on a copy that breaks the invariant"
	@grep -m 2 "invariant:.*$(INVARIANT_SAYS_$(1))" $(INVARIANTS_FAULT)/$(1)/run.log || { \
	  echo "$(1): the checker stayed silent"; exit 1; }

endef

invariants-fault: $(INVARIANT_CHECKERS)
	@rm -rf $(INVARIANTS_FAULT)
	@echo "== invariant checkers on broken copies of the RTL, logs in $(INVARIANTS_FAULT)"
	$(foreach fault,$(INVARIANT_FAULTS),$(call invariant_fault,$(fault)))
	@echo "each checker failed on its broken copy, as it must"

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

# ---------------------------------------------------------------------------
# Verification checks: scan shift through every chain, and unknown outputs
# after reset, each with a target that plants a fault and expects a failure
# ---------------------------------------------------------------------------

CHECKS = $(BUILD)/checks
.PHONY: checks check-scan check-scan-fault check-xprop check-xprop-fault check-xprop-tables-fault \
  check-xprop-phases-fault
checks: check-scan check-scan-fault check-xprop check-xprop-fault check-xprop-tables-fault check-xprop-phases-fault

# Simulator run line of each bench, which takes the place of the testbench's top
SCAN_SIM = $(SIM_RUN:rlu_tb=scan_shift_tb)
XPROP_SIM = $(SIM_RUN:rlu_tb=xprop_tb)

# Scan shift
# Netlists of the routed levels by default; SCAN_STAGE=dplace takes the
# placed and stitched ones instead
SCAN_STAGE = final
SCAN_DIR = $(CHECKS)/scan/$(SCAN_STAGE)
SCAN_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach model,$(TABLE_SRAM) $(STAMP_SRAM) $(LINK_SRAM) RM_IHPSG13_1P_core_behavioral_bm_bist \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(model).v)
SCAN_HIGH = rst_n axi_rst_n scan_en test_mode
SCAN_CLOCKS_rlu_quad = clk
SCAN_CLOCKS_rlu_top = clk axi_clk
SCAN_NETLISTS_rlu_quad = $(SCAN_DIR)/rlu_quad.v
SCAN_NETLISTS_rlu_top = $(SCAN_DIR)/rlu_top.v $(SCAN_DIR)/rlu_quad.v

define scan_netlist_rules
$(SCAN_DIR)/$(1).v: $(if $(filter final,$(SCAN_STAGE)),$(BUILD)/$(1)/final/final.odb,$(BUILD)/$(1)/$(SCAN_STAGE).odb) \
  flow/scripts/netlist.tcl
	@echo "== $(1) netlist, $(SCAN_STAGE)"
	$$(call logged,$(SCAN_DIR)/$(1).netlist.log,$$($(1)_ENV) IN_DB=$$< OUT_NETLIST=$$@ $(PNR_RUN) flow/scripts/netlist.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_netlist_rules,$(level))))

# Trace the chains of a level in its netlists, then shift a pattern through
# them on the kit's cell models, given the level, its netlists and a folder
define scan_check
	@mkdir -p $(3)
	@echo "== $(1) scan chains in $(2)"
	@python3 checks/scan_chains.py --top $(1) --liberty $(SC_LIB) --netlist $(2) --report $(3)/chains.txt \
	  --include $(3)/scan_chains.svh --instance $(3)/scan_dut.svh --clock $(SCAN_CLOCKS_$(1)) --high $(SCAN_HIGH)
	@printf '%s\n' +incdir+$(3) $(SCAN_MODELS) $(2) checks/scan_shift_tb.sv > $(3)/files.f
	@echo "== $(1) scan shift simulation, log in $(3)/sim.log"
	@$(SCAN_SIM) -f $(3)/files.f > $(3)/sim.log 2>&1; status=$$?; \
	  grep -E "^(scan shift|chain|SCAN)" $(3)/sim.log; grep -m 5 "^ERROR" $(3)/sim.log; \
	  test $$status -eq 0 && tail -1 $(3)/sim.log | grep -q "^SCAN PASS"
endef

check-scan: $(SCAN_NETLISTS_rlu_top) checks/scan_chains.py checks/scan_shift_tb.sv
	$(call scan_check,rlu_quad,$(SCAN_NETLISTS_rlu_quad),$(SCAN_DIR)/rlu_quad)
	$(call scan_check,rlu_top,$(SCAN_NETLISTS_rlu_top),$(SCAN_DIR)/rlu_top)

# Show the check failing on a partition whose first clock gate has its test
# enable tied low, which the trace alone would pass
SCAN_FAULT = $(CHECKS)/scan/fault
check-scan-fault: $(SCAN_NETLISTS_rlu_quad) checks/scan_chains.py checks/scan_shift_tb.sv
	@mkdir -p $(SCAN_FAULT)
	@awk '/^ *sg13g2_slgcp_1 / && !done { gate = $$2 } \
	  gate != "" && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1\047b0)"); print "test enable tied low at " gate > "/dev/stderr"; \
	  gate = ""; done = 1 } \
	  { print }' $(SCAN_DIR)/rlu_quad.v > $(SCAN_FAULT)/rlu_quad.v
	@! cmp -s $(SCAN_DIR)/rlu_quad.v $(SCAN_FAULT)/rlu_quad.v || { echo "no clock gate found to break"; exit 1; }
	@if $(MAKE) --no-print-directory scan-fault-run; then echo "the scan check passed a broken clock gate"; exit 1; fi
	@tail -1 $(SCAN_FAULT)/rlu_quad/sim.log | grep -q "^SCAN FAIL"
	@echo "the scan check failed on the broken clock gate, as it must"

.PHONY: scan-fault-run
scan-fault-run:
	$(call scan_check,rlu_quad,$(SCAN_FAULT)/rlu_quad.v,$(SCAN_FAULT)/rlu_quad)

# Unknown outputs
# Run the top's RTL four-state from power-up, given the RTL files, a folder,
# the bench's plusargs and a title. The power-up run goes through idle and
# light traffic, the table run writes every table entry and then sends
# lookups under traffic to all four quads
XPROP_FILES = $(foreach model,$(TABLE_SRAM) $(STAMP_SRAM) $(LINK_SRAM) RM_IHPSG13_1P_core_behavioral_bm_bist \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(model).v) $(CELL_MODELS)

define xprop_check
	@mkdir -p $(2)
	@printf '%s\n' +define+FUNCTIONAL +incdir+tb $(XPROP_FILES) $(1) checks/xprop_tb.sv > $(2)/files.f
	@echo "== rlu_top unknown outputs, $(4), log in $(2)/sim.log"
	@$(XPROP_SIM) -f $(2)/files.f $(3) > $(2)/sim.log 2>&1; status=$$?; \
	  grep -E "^(xprop|XPROP)" $(2)/sim.log; grep -m 5 "^ERROR" $(2)/sim.log; \
	  test $$status -eq 0 && tail -1 $(2)/sim.log | grep -q "^XPROP PASS"
endef

check-xprop: $(rlu_top_RTL) checks/xprop_tb.sv tb/rlu_tb_ports.svh
	$(call xprop_check,$(rlu_top_RTL),$(CHECKS)/xprop,,power-up run)
	$(call xprop_check,$(rlu_top_RTL),$(CHECKS)/xprop-tables,+run=tables,table run)

# Show the check failing on a copy of the AXI4-Lite slave whose BVALID
# register has lost its reset
XPROP_FAULT = $(CHECKS)/xprop-fault
check-xprop-fault: $(rlu_top_RTL) checks/xprop_tb.sv
	@mkdir -p $(XPROP_FAULT)
	@sed '/if (!axi_reset_n) begin/,/end else begin/{/s_axi_bvalid <= 1.b0;/d}' rtl/top/rlu_axi_slave.v \
	  > $(XPROP_FAULT)/rlu_axi_slave.v
	@! cmp -s rtl/top/rlu_axi_slave.v $(XPROP_FAULT)/rlu_axi_slave.v || { echo "no reset of s_axi_bvalid found"; exit 1; }
	@if $(MAKE) --no-print-directory xprop-fault-run; then echo "the unknown-output check passed a lost reset"; exit 1; fi
	@grep -q "s_axi_bvalid is x" $(XPROP_FAULT)/sim.log
	@echo "the unknown-output check failed on the lost reset, as it must"

.PHONY: xprop-fault-run
xprop-fault-run:
	$(call xprop_check,$(filter-out rtl/top/rlu_axi_slave.v,$(rlu_top_RTL)) $(XPROP_FAULT)/rlu_axi_slave.v,$(XPROP_FAULT),,power-up run)

# Show the table run failing when the level-1 entry that a written level-0
# entry selects is left unwritten and a header looks it up
XPROP_TABLES_FAULT = $(CHECKS)/xprop-tables-fault
check-xprop-tables-fault: $(rlu_top_RTL) checks/xprop_tb.sv tb/rlu_tb_ports.svh
	@if $(MAKE) --no-print-directory xprop-tables-fault-run; then \
	  echo "the unknown-output check passed a lookup of an unwritten entry"; exit 1; fi
	@tail -1 $(XPROP_TABLES_FAULT)/sim.log | grep -q "^XPROP FAIL"
	@grep -m 1 -E "(dsc[0-3]_valid|hdr[0-3]_in_ready) is x" $(XPROP_TABLES_FAULT)/sim.log
	@echo "the unknown-output check failed on the unwritten level-1 entry, as it must"

.PHONY: xprop-tables-fault-run
xprop-tables-fault-run:
	$(call xprop_check,$(rlu_top_RTL),$(XPROP_TABLES_FAULT),+run=tables +unwritten=level1,table run with one level-1 entry unwritten)

# Show that only the table run's later phases reach a discard port that
# turns unknown on a table error discard, and on a purge report. Each copy
# must pass the first traffic alone (+phases=traffic) and fail the whole run
XPROP_PHASES_FAULT = $(CHECKS)/xprop-phases-fault
XPROP_PHASES_FAULTS = table-error purge
XPROP_SED_table-error = s/dsc_valid <= report;/dsc_valid <= (enq_report \&\& enq_data[15:13] == 3'd2) ? 1'bx : report;/
XPROP_SED_purge = s/dsc_valid <= report;/dsc_valid <= report_valid ? 1'bx : report;/

define xprop_phases_fault
	@mkdir -p $(XPROP_PHASES_FAULT)/$(1)
	@sed "$(XPROP_SED_$(1))" rtl/quad/rlu_quad_discard.v > $(XPROP_PHASES_FAULT)/$(1)/rlu_quad_discard.v
	@! cmp -s rtl/quad/rlu_quad_discard.v $(XPROP_PHASES_FAULT)/$(1)/rlu_quad_discard.v || { \
	  echo "no dsc_valid register found for the $(1) fault"; exit 1; }
	@$(MAKE) --no-print-directory xprop-phases-fault-run XPROP_FAULT_NAME=$(1) XPROP_PHASES=traffic || { \
	  echo "the first traffic of the table run reached the $(1) fault"; exit 1; }
	@if $(MAKE) --no-print-directory xprop-phases-fault-run XPROP_FAULT_NAME=$(1) XPROP_PHASES=all; then \
	  echo "the unknown-output check passed the $(1) fault"; exit 1; fi
	@tail -1 $(XPROP_PHASES_FAULT)/$(1)/all/sim.log | grep -q "^XPROP FAIL"
	@grep -m 2 -E "dsc[0-3]_valid is x" $(XPROP_PHASES_FAULT)/$(1)/all/sim.log
	@echo "the unknown-output check failed on the $(1) fault in the later phases only, as it must"

endef

check-xprop-phases-fault: $(rlu_top_RTL) checks/xprop_tb.sv tb/rlu_tb_ports.svh
	$(call xprop_check,$(rlu_top_RTL),$(XPROP_PHASES_FAULT)/rtl,+run=tables,table run on the RTL)
	$(foreach fault,$(XPROP_PHASES_FAULTS),$(call xprop_phases_fault,$(fault)))

.PHONY: xprop-phases-fault-run
xprop-phases-fault-run:
	$(call xprop_check,$(filter-out rtl/quad/rlu_quad_discard.v,$(rlu_top_RTL)) \
	  $(XPROP_PHASES_FAULT)/$(XPROP_FAULT_NAME)/rlu_quad_discard.v,$(XPROP_PHASES_FAULT)/$(XPROP_FAULT_NAME)/$(XPROP_PHASES),\
	  +run=tables +phases=$(XPROP_PHASES),table run with the $(XPROP_FAULT_NAME) fault and phases $(XPROP_PHASES))

# Flat timing of both levels with extracted parasitics, in each mode at the
# slow and the fast corner, one session each with both levels' parasitics
# of that corner
FLAT_SRAMS = $(TABLE_SRAM) $(LINK_SRAM) $(STAMP_SRAM)
FLAT_LIBS_slow = $(SC_LIB) $(foreach macro,$(FLAT_SRAMS),$(call SRAM_LIB,$(macro)))
FLAT_LIBS_fast = $(SC_FAST_LIB) $(foreach macro,$(FLAT_SRAMS),$(call SRAM_FAST_LIB,$(macro)))
FLAT_RUNS = func.slow func.fast shift.slow shift.fast
.PHONY: flat-timing flat-timing-eco
flat-timing: $(foreach run,$(FLAT_RUNS),$(BUILD)/flat/$(run).rpt)
	@grep -h "^PASS\|^FAIL" $(BUILD)/flat/*.log

# The same with the ECO's partition in all four places
flat-timing-eco: $(foreach run,$(FLAT_RUNS),$(BUILD)/flat-eco/$(run).rpt)
	@grep -h "^PASS\|^FAIL" $(BUILD)/flat-eco/*.log

# Flat timing runs in a folder, given the folder of the partition's final
# netlist and parasitics, the grade whose function-mode constraints it
# reads (none for 117.6 MHz, _130 for the 130 MHz grade) and the folder of
# the top's, by default the frozen top's
define flat_rules
$(BUILD)/$(1)/%.rpt: $(or $(4),$(BUILD)/rlu_top)/final/final.v $(2)/final/final.v flow/scripts/flat_timing.tcl
	@mkdir -p $$(@D)
	@echo "== flat timing in $(1), $$(basename $$*) mode, $$(subst .,,$$(suffix $$*)) corner"
	$$(call logged,$(BUILD)/$(1)/$$*.log,MODE=$$(basename $$*) CORNER=$$(subst .,,$$(suffix $$*)) \
	  LIB_FILES="$$(FLAT_LIBS_$$(subst .,,$$(suffix $$*)))" \
	  QUAD_NETLIST=$(2)/final/final.v QUAD_SPEF=$(2)/final/final_$$(subst .,,$$(suffix $$*)).spef \
	  TOP_NETLIST=$(or $(4),$(BUILD)/rlu_top)/final/final.v \
	  TOP_SPEF=$(or $(4),$(BUILD)/rlu_top)/final/final_$$(subst .,,$$(suffix $$*)).spef \
	  SDC_FILE=flow/sdc/rlu_top$$(if $$(filter func,$$(basename $$*)),$(3)).$$(basename $$*).sdc OUT_REPORT=$$@ \
	  $$(PNR_RUN) flow/scripts/flat_timing.tcl)
endef
$(eval $(call flat_rules,flat,$(BUILD)/rlu_quad,))
$(eval $(call flat_rules,flat-eco,$(BUILD)/eco/rlu_quad,))

# Flat timing at the 130 MHz grade, with the frozen, the ECO and the
# metal-only partition; the last is the revision that the grade signs
.PHONY: flat-timing-130 flat-timing-130-frozen flat-timing-130-eco
flat-timing-130-frozen: $(foreach run,$(FLAT_RUNS),$(BUILD)/flat-130-frozen/$(run).rpt)
	@grep -h "^PASS\|^FAIL" $(BUILD)/flat-130-frozen/*.log
flat-timing-130-eco: $(foreach run,$(FLAT_RUNS),$(BUILD)/flat-130-eco/$(run).rpt)
	@grep -h "^PASS\|^FAIL" $(BUILD)/flat-130-eco/*.log
flat-timing-130: $(foreach run,$(FLAT_RUNS),$(BUILD)/flat-130/$(run).rpt)
	@grep -h "^PASS\|^FAIL" $(BUILD)/flat-130/*.log
$(eval $(call flat_rules,flat-130-frozen,$(BUILD)/rlu_quad,_130))
$(eval $(call flat_rules,flat-130-eco,$(BUILD)/eco/rlu_quad,_130))

# Show the flat timing failing on slow-corner partition parasitics that lack
# the first net's section
.PHONY: flat-timing-fault
flat-timing-fault: $(BUILD)/rlu_top/final/final.v $(BUILD)/rlu_quad/final/final.v flow/scripts/flat_timing.tcl
	@mkdir -p $(BUILD)/flat-fault
	@echo "== flat timing with one net's parasitics cut from the partition"
	@awk '/^\*D_NET/ && !cut {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; cut = 1}' \
	  $(BUILD)/rlu_quad/final/final_slow.spef > $(BUILD)/flat-fault/rlu_quad.spef
	@! MODE=func CORNER=slow LIB_FILES="$(FLAT_LIBS_slow)" \
	  QUAD_NETLIST=$(BUILD)/rlu_quad/final/final.v QUAD_SPEF=$(BUILD)/flat-fault/rlu_quad.spef \
	  TOP_NETLIST=$(BUILD)/rlu_top/final/final.v TOP_SPEF=$(BUILD)/rlu_top/final/final_slow.spef \
	  SDC_FILE=flow/sdc/rlu_top.func.sdc OUT_REPORT=$(BUILD)/flat-fault/func.slow.rpt \
	  $(PNR_RUN) flow/scripts/flat_timing.tcl > $(BUILD)/flat-fault/func.slow.log 2>&1
	@grep "^FAIL flat timing" $(BUILD)/flat-fault/func.slow.log
	@echo "the flat timing failed on the cut parasitics, as it must"

# Placed and synthesized cells of each level against the plan
.PHONY: check-cells
check-cells: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/final.gds)
	@echo "== placed cells against the plan"
	@python3 checks/cell_counts.py $(foreach level,$(LEVELS),$(level) $(BUILD)/$(level)/final/final.def \
	  $(BUILD)/$(level)/synth/synth.v)

# Sign-off of every level from a clean checkout, frozen design, ECO,
# metal-only change, the 130 MHz grade and the compact derivative, each
# partition before its top
# so that the top's levels check finds its run, then the project's own
# checks. Each check runs even when one before
# it fails, and the target fails if any did. SIGNOFF_FLAGS=--release runs
# the release bars
SIGNOFF_CONFIGS = rlu_quad rlu_top rlu_quad_eco rlu_top_eco rlu_quad_metal rlu_top_metal rlu_quad_130 rlu_top_130 \
  rlu_quad_compact rlu_top_compact
SIGNOFF_FLAGS =
OWN_CHECKS = checks bench-fault tables-fault invariants invariants-fault flat-timing flat-timing-fault flat-timing-eco eco-checks eco-faults check-floorplan \
  check-floorplan-fault check-floorplan-region-fault check-cells placement-facts placement-facts-fault handoff handoff-sdc-fault \
  metal-checks metal-spares-fault metal-bench-fault doorbell-wrap-fault metal-masks-fault flat-timing-metal flat-timing-130 compact-checks
.PHONY: signoff
signoff: all eco metal compact pictures
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "== $$config sign-off"; \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The kit's antenna deck, made stricter so that a diode joined to a net
# counts only where the net's own metal reaches it, on the top's GDS. The
# stock deck passes nets at the partitions' pins whose diode only a higher
# metal joins. It takes about ten minutes, so it runs outside sign-off
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA = $(BUILD)/antenna
ANTENNA_GDS = $(BUILD)/rlu_top/final/final.gds
.PHONY: antenna-strict
antenna-strict: $(ANTENNA_GDS)
	@mkdir -p $(ANTENNA)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA)/strict.drc
	@! cmp -s $(KIT_DECKS)/antenna.drc $(ANTENNA)/strict.drc || { echo "the antenna deck was not changed"; exit 1; }
	@echo "== rlu_top strict antenna deck, log in $(ANTENNA)/klayout.log"
	@sha256sum $< > $(ANTENNA)/gds.sha
	$(call logged,$(ANTENNA)/klayout.log,klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $<) -rd topcell=rlu_top \
	  -rd report=$(abspath $(ANTENNA))/rlu_top.lyrdb)
	@python3 checks/antenna_report.py $(ANTENNA)/rlu_top.lyrdb rlu_top

# ECO of the partition, built beside the frozen design, and the compact
# derivative
include eco/sources.mk
include metal/sources.mk
include flow/eco.mk
include flow/metal.mk
include flow/power.mk

# Hand-off views of both levels, of every set
include flow/handoff.mk
include flow/compact.mk
