# Partition ECO on the frozen routed database

ECO_QUAD = $(ECO)/rlu_quad
ECO_QUAD_ENV = $(rlu_quad_ENV) RESULTS_DIR=$(ECO_QUAD) REPORTS_DIR=$(ECO_QUAD)/reports

# The whole ECO from the patched sources and the frozen databases, its
# checks, and the checks shown failing on faulty inputs
.PHONY: eco eco-checks eco-faults
eco: $(ECO_QUAD)/final/final.gds eco-views $(ECO)/rlu_top/final/final.gds $(ECO)/rlu_top/route.def \
  $(ECO_QUAD)/reports/changed_cells.txt eco-checks
	@echo "== ECO built"

eco-checks: eco-equivalence eco-scan
eco-faults: eco-equivalence-fault

# Synthesis of the patched RTL, with the frozen partition's script and settings
$(ECO_QUAD)/synth/synth.stamp: $(ECO_SRC)/stamp FORCE
	$(call stamp,$(eco_rlu_quad_RTL) $(rlu_quad_SDCS) tools/synth.tcl tools/tools.mk flow/rlu_quad/config.mk,\
	  $(eco_rlu_quad_RTL) $(rlu_quad_LIBS))

$(ECO_QUAD)/synth/synth.v: $(ECO_QUAD)/synth/synth.stamp
	@echo "== rlu_quad ECO synthesis"
	@rm -rf $(@D)/stages
	$(call logged,$(@D)/synth.log,DESIGN=rlu_quad SYNTH_DIR=$(@D) LIB_FILES="$(rlu_quad_LIBS)" \
	  LEF_FILES="$(SC_LEF) $(rlu_quad_MACRO_LEFS)" RTL_FILES="$(eco_rlu_quad_RTL)" BLACKBOXES="$(rlu_quad_BLACKBOXES)" \
	  SDC_FILE=flow/sdc/rlu_quad$(FLOW_GRADE).func.sdc DONT_USE_CELLS="$(SYNTH_DONT_USE)" CLOCK_GATE_CELL="$(SYNTH_CLOCK_GATE)" \
	  $(SYNTH_RUN))
	@$(SYNTH_SUMMARY) $(@D)/synth.log || true

# Functional patch of the frozen routed netlist
ECO_FROZEN = $(BUILD)/rlu_quad
ECO_PATCH = $(ECO_QUAD)/patch/patch.tcl

$(ECO_QUAD)/patch/patch.stamp: $(ECO_QUAD)/synth/synth.v $(ECO_FROZEN)/final/final.odb FORCE
	$(call stamp,flow/scripts/eco_patch.py $(ECO_FROZEN)/final/final.v $(ECO_FROZEN)/final/final.def,$(rlu_quad_LIBS))

$(ECO_PATCH): $(ECO_QUAD)/patch/patch.stamp
	@echo "== rlu_quad ECO patch"
	$(call logged,$(ECO_QUAD)/logs/patch.log,python3 flow/scripts/eco_patch.py --new $(ECO_QUAD)/synth/synth.v \
	  --routed $(ECO_FROZEN)/final/final.v --def $(ECO_FROZEN)/final/final.def --liberty $(rlu_quad_LIBS) \
	  --tcl $@ --report $(@D)/patch.rpt)
	@grep -E "^(changed_points|cells_added|cells_removed|nets_created)" $(@D)/patch.rpt

# Layout stages of the ECO, each from the checkpoint before it: a name, the
# checkpoint before, the script, more inputs and settings. The edit starts
# from the frozen routed database before fill, whose rows still have their
# gaps open for the new cells, so that no filler need be removed and the
# frozen fill and final scripts finish the layout unchanged
define eco_stage_rules
$(ECO_QUAD)/$(1).stamp: $(2) $(4) FORCE
	$$(call stamp,flow/scripts/$(3).tcl flow/scripts/common.tcl flow/scripts/eco_common.tcl flow/scripts/spef_corners.tcl flow/rlu_quad/settings.tcl \
	  $(rlu_quad_SDCS))

$(ECO_QUAD)/$(1).odb: $(ECO_QUAD)/$(1).stamp
	@echo "== rlu_quad ECO $(1)"
	$$(call logged,$(ECO_QUAD)/logs/$(1).log,$(ECO_QUAD_ENV) $(5) IN_DB=$(2) OUT_DB=$$@ \
	  $$(PNR_RUN) flow/scripts/$(3).tcl)
endef
$(eval $(call eco_stage_rules,edit,$(ECO_FROZEN)/route.odb,eco_edit,$(ECO_PATCH),ECO_PATCH=$(ECO_PATCH)))
$(eval $(call eco_stage_rules,route,$(ECO_QUAD)/edit.odb,eco_route))
$(eval $(call eco_stage_rules,timing,$(ECO_QUAD)/route.odb,eco_timing,,ECO_CELLS=$(ECO_QUAD)/edit.cells))
$(eval $(call eco_stage_rules,fill,$(ECO_QUAD)/timing.odb,fill))

# Detailed routing on more threads, in the timing stage too, which routes
# again after a repair
$(ECO_QUAD)/route.odb $(ECO_QUAD)/timing.odb: private THREADS = $(ROUTE_THREADS)

# Final database, DEF, netlist and parasitics, and the merged GDS
ECO_FINAL = $(ECO_QUAD)/final/final

$(ECO_FINAL).stamp: $(ECO_QUAD)/fill.odb FORCE
	$(call stamp,flow/scripts/final.tcl flow/scripts/spef_corners.tcl flow/scripts/common.tcl flow/rlu_quad/settings.tcl \
	  $(rlu_quad_SDCS))

$(ECO_FINAL).odb: $(ECO_FINAL).stamp
	@echo "== rlu_quad ECO final"
	$(call logged,$(ECO_QUAD)/logs/final.log,$(ECO_QUAD_ENV) IN_DB=$(ECO_QUAD)/fill.odb OUT_DB=$@ \
	  $(PNR_RUN) flow/scripts/final.tcl)
	@grep -E "^(setup_wns|hold_wns|drc|antenna|open_supply)" $(ECO_QUAD)/reports/final.rpt

$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/scripts/gds.py
	@echo "== rlu_quad ECO GDS"
	$(call logged,$(ECO_QUAD)/logs/gds.log,klayout -zz -r flow/scripts/gds.py -rd tech_file=$(LAYER_TECH) \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(rlu_quad_LEFS)" \
	  -rd gds_files="$(SC_GDS) $(foreach macro,$(rlu_quad_MACROS),$(call SRAM_GDS,$(macro)))" \
	  -rd in_def=$(ECO_FINAL).def -rd design=rlu_quad -rd out_gds=$@)

# Views of the ECO partition, made as the frozen partition's are
ECO_VIEWS = $(ECO_QUAD)/views
.PHONY: eco-views
eco-views: $(ECO_VIEWS)/rlu_quad.lef $(foreach corner,$(QUAD_CORNERS),$(ECO_VIEWS)/rlu_quad_$(corner).lib) \
  $(ECO_VIEWS)/rlu_quad.v $(ECO_VIEWS)/rlu_quad.spef $(foreach corner,$(QUAD_CORNERS),$(ECO_VIEWS)/rlu_quad_$(corner).spef) \
  $(patsubst flow/sdc/%,$(ECO_VIEWS)/%,$(rlu_quad_SDCS))

$(ECO_VIEWS)/rlu_quad.stamp: $(ECO_FINAL).odb FORCE
	$(call stamp,flow/scripts/abstract.tcl flow/scripts/common.tcl)

$(ECO_VIEWS)/rlu_quad.lef: $(ECO_VIEWS)/rlu_quad.stamp
	@echo "== rlu_quad ECO abstract"
	$(call logged,$(ECO_QUAD)/logs/abstract.log,$(ECO_QUAD_ENV) IN_DB=$(ECO_FINAL).odb OUT_LEF=$@ \
	  $(PNR_RUN) flow/scripts/abstract.tcl)

define eco_view_rules
$(ECO_VIEWS)/rlu_quad_$(1).stamp: $(ECO_FINAL).odb FORCE
	$$(call stamp,$(ECO_FINAL)_$(1).spef flow/scripts/views.tcl flow/scripts/common.tcl $(rlu_quad_SDCS),$(rlu_quad_$(1)_LIBS))

$(ECO_VIEWS)/rlu_quad_$(1).lib: $(ECO_VIEWS)/rlu_quad_$(1).stamp
	@echo "== rlu_quad ECO timing view, $(1) corner"
	$$(call logged,$(ECO_QUAD)/logs/views.$(1).log,$(ECO_QUAD_ENV) LIB_FILES="$(rlu_quad_$(1)_LIBS)" \
	  IN_DB=$(ECO_FINAL).odb SPEF_FILE=$(ECO_FINAL)_$(1).spef OUT_LIB=$$@ $(PNR_RUN) flow/scripts/views.tcl)
endef
$(foreach corner,$(QUAD_CORNERS),$(eval $(call eco_view_rules,$(corner))))

$(ECO_VIEWS)/rlu_quad.v: $(ECO_FINAL).odb
	@mkdir -p $(@D)
	@cp $(ECO_FINAL).v $@

$(ECO_VIEWS)/rlu_quad.spef: $(ECO_FINAL).odb
	@mkdir -p $(@D)
	@cp $(ECO_FINAL).spef $@

$(ECO_VIEWS)/rlu_quad_%.spef: $(ECO_FINAL).odb
	@mkdir -p $(@D)
	@cp $(ECO_FINAL)_$*.spef $@

$(ECO_VIEWS)/%.sdc: flow/sdc/%.sdc
	@mkdir -p $(@D)
	@cp $< $@

# The top's layout as it was, with the ECO partition's layout in its four
# places
ECO_TOP = $(ECO)/rlu_top/final
TOP_FINAL = $(BUILD)/rlu_top/final/final

$(ECO_TOP)/final.gds: $(TOP_FINAL).odb $(ECO_FINAL).gds $(ECO_VIEWS)/rlu_quad.lef flow/scripts/gds.py
	@echo "== rlu_top GDS with the ECO partition"
	@mkdir -p $(@D)
	@cp $(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef $(foreach corner,$(QUAD_CORNERS),$(TOP_FINAL)_$(corner).spef) $(@D)/
	$(call logged,$(ECO)/rlu_top/logs/gds.log,klayout -zz -r flow/scripts/gds.py -rd tech_file=$(LAYER_TECH) \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(rlu_top_MACRO_LEFS) $(ECO_VIEWS)/rlu_quad.lef" \
	  -rd gds_files="$(SC_GDS) $(foreach macro,$(rlu_top_MACROS),$(call SRAM_GDS,$(macro))) $(ECO_FINAL).gds" \
	  -rd in_def=$(@D)/final.def -rd design=rlu_top -rd out_gds=$@)

# The top's routed database before fill, as DEF, from which the ECO's
# sign-off holds the top unchanged
$(ECO)/rlu_top/route.def: $(BUILD)/rlu_top/route.odb flow/scripts/checkpoint_def.tcl
	@echo "== rlu_top routed database as DEF"
	@mkdir -p $(@D)
	$(call logged,$(ECO)/rlu_top/logs/route_def.log,$(rlu_top_ENV) IN_DB=$< OUT_DEF=$@ \
	  $(PNR_RUN) flow/scripts/checkpoint_def.tcl)

# Checks of the ECO
# Equivalence of the routed ECO partition to the patched RTL
ECO_EQUIV = $(ECO_QUAD)/equiv
.PHONY: eco-equivalence

$(ECO_EQUIV)/final.v: $(ECO_FINAL).odb flow/scripts/netlist.tcl
	@echo "== rlu_quad ECO netlist"
	$(call logged,$(ECO_EQUIV)/netlist.log,$(ECO_QUAD_ENV) IN_DB=$(ECO_FINAL).odb OUT_NETLIST=$@ \
	  $(PNR_RUN) flow/scripts/netlist.tcl)

eco-equivalence: $(ECO_EQUIV)/final.v
	@echo "== rlu_quad ECO equivalence"
	@RTL_FILES="$(eco_rlu_quad_RTL)" BLACKBOXES="$(rlu_quad_BLACKBOXES)" LIB_FILES="$(rlu_quad_LIBS)" CLOCKS="clk" \
	  RESETS="rst_n: 0" $(EQUIV_RUN) rlu_quad $(ECO_EQUIV)/final.noscan.v $(ECO_QUAD)/synth/stages $(ECO_EQUIV)/run

# Cells added, removed, resized and moved against the frozen routed layout,
# for the placement facts and the pictures. Sign-off's frozen check counts
# them against the goal
$(ECO_QUAD)/reports/changed_cells.txt: $(ECO_FINAL).odb flow/scripts/eco_cells.py
	@echo "== rlu_quad ECO cells against the frozen layout"
	@python3 flow/scripts/eco_cells.py --start $(ECO_FROZEN)/final/final.def --end $(ECO_FINAL).def --list $@

# Show the equivalence failing on the frozen routed netlist, which lacks the
# ECO
ECO_EQUIV_FAULT = $(ECO_QUAD)/equiv-fault
.PHONY: eco-equivalence-fault
eco-equivalence-fault: $(ECO_FROZEN)/final/final.odb $(ECO_QUAD)/synth/synth.v flow/scripts/netlist.tcl
	@echo "== rlu_quad ECO equivalence on the frozen netlist"
	$(call logged,$(ECO_EQUIV_FAULT)/netlist.log,$(ECO_QUAD_ENV) IN_DB=$(ECO_FROZEN)/final/final.odb \
	  OUT_NETLIST=$(ECO_EQUIV_FAULT)/frozen.v $(PNR_RUN) flow/scripts/netlist.tcl)
	@! RTL_FILES="$(eco_rlu_quad_RTL)" BLACKBOXES="$(rlu_quad_BLACKBOXES)" LIB_FILES="$(rlu_quad_LIBS)" CLOCKS="clk" \
	  RESETS="rst_n: 0" $(EQUIV_RUN) rlu_quad $(ECO_EQUIV_FAULT)/frozen.noscan.v $(ECO_QUAD)/synth/stages \
	  $(ECO_EQUIV_FAULT)/run > $(ECO_EQUIV_FAULT)/equiv.log 2>&1
	@grep "^equivalence: FAIL" $(ECO_EQUIV_FAULT)/equiv.log
	@echo "the equivalence failed on the frozen netlist, as it must"

# Scan chains of the routed ECO partition, traced and shifted as the
# project's scan check does
.PHONY: eco-scan
eco-scan: $(ECO_EQUIV)/final.v checks/scan_chains.py checks/scan_shift_tb.sv
	$(call scan_check,rlu_quad,$(ECO_EQUIV)/final.v,$(ECO_QUAD)/scan)

# Placement of the aging scanner and the ECO's cells against the SRAMs,
# read from the routed partitions as they stand. The databases are no
# prerequisites, so that this target never starts a layout stage
PLACEMENT = $(BUILD)/placement
PLACEMENT_TABLE = doc/scanner_placement.rst
PLACEMENT_ENV = $(rlu_quad_ENV) RESULTS_DIR=$(PLACEMENT) REPORTS_DIR=$(PLACEMENT) STAMP_SRAM=$(STAMP_SRAM) \
  LINK_SRAM=$(LINK_SRAM) OUT_TABLE=$(PLACEMENT)/table.rst
.PHONY: placement-facts
placement-facts: flow/scripts/placement_facts.tcl
	@for file in $(ECO_FROZEN)/final/final.odb $(ECO_FROZEN)/final/final_slow.spef $(ECO_FROZEN)/final/final_fast.spef \
	  $(ECO_FINAL).odb $(ECO_FINAL)_slow.spef $(ECO_FINAL)_fast.spef $(ECO_QUAD)/reports/changed_cells.txt; do \
	  test -f $$file || { echo "missing $$file, build the partition and the ECO first"; exit 1; }; \
	done
	@mkdir -p $(PLACEMENT)
	@echo "== rlu_quad placement facts, frozen layout"
	$(call logged,$(PLACEMENT)/frozen.log,$(PLACEMENT_ENV) TITLE="Frozen partition" IN_DB=$(ECO_FROZEN)/final/final.odb \
	  SPEF_PREFIX=$(ECO_FROZEN)/final/final_ FINAL_REPORT=$(ECO_FROZEN)/reports/final.rpt \
	  $(PNR_RUN) flow/scripts/placement_facts.tcl)
	@grep "^placement:" $(PLACEMENT)/frozen.log
	@echo "== rlu_quad placement facts, ECO layout"
	$(call logged,$(PLACEMENT)/eco.log,$(PLACEMENT_ENV) TITLE="ECO partition" APPEND=1 IN_DB=$(ECO_FINAL).odb \
	  SPEF_PREFIX=$(ECO_FINAL)_ FINAL_REPORT=$(ECO_QUAD)/reports/final.rpt ECO_CELLS=$(ECO_QUAD)/reports/changed_cells.txt \
	  $(PNR_RUN) flow/scripts/placement_facts.tcl)
	@grep "^placement:" $(PLACEMENT)/eco.log
	@cp $(PLACEMENT)/table.rst $(PLACEMENT_TABLE)
	@echo "wrote $(PLACEMENT_TABLE)"

# The same figures of the frozen partition after detailed placement, on
# estimated wires, to judge a floorplan before routing
.PHONY: placement-facts-placed
placement-facts-placed: $(ECO_FROZEN)/dplace.odb flow/scripts/placement_facts.tcl
	@mkdir -p $(PLACEMENT)
	@echo "== rlu_quad placement facts, placed partition"
	$(call logged,$(PLACEMENT)/placed.log,$(PLACEMENT_ENV) TITLE="Placed partition" PLACED=1 \
	  IN_DB=$(ECO_FROZEN)/dplace.odb OUT_TABLE=$(PLACEMENT)/placed.rst $(PNR_RUN) flow/scripts/placement_facts.tcl)
	@grep "^placement:" $(PLACEMENT)/placed.log

# Show the ECO's placement check failing on a list of added cells that
# also names a register of the register block, which stands far from the
# timestamp SRAM
.PHONY: placement-facts-fault
placement-facts-fault: flow/scripts/placement_facts.tcl
	@mkdir -p $(PLACEMENT)/fault
	@far=$$(grep -m 1 -oE '^ *- u_regs\.[^ ]+' $(ECO_FINAL).def | sed -E 's/^ *- //'); \
	  test -n "$$far" || { echo "no register of u_regs found"; exit 1; }; \
	  { cat $(ECO_QUAD)/reports/changed_cells.txt; echo "added $$far"; } > $(PLACEMENT)/fault/changed_cells.txt
	@echo "== rlu_quad placement facts, ECO layout, with a register of the register block listed as added"
	@! $(PLACEMENT_ENV) TITLE="ECO partition" IN_DB=$(ECO_FINAL).odb OUT_TABLE=$(PLACEMENT)/fault/table.rst \
	  SPEF_PREFIX=$(ECO_FINAL)_ FINAL_REPORT=$(ECO_QUAD)/reports/final.rpt ECO_CELLS=$(PLACEMENT)/fault/changed_cells.txt \
	  $(PNR_RUN) flow/scripts/placement_facts.tcl > $(PLACEMENT)/fault/eco.log 2>&1
	@grep "^FAIL ECO's added cells" $(PLACEMENT)/fault/eco.log
	@echo "the placement check failed on the far cell, as it must"
