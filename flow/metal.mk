# Metal-only change of the ECO partition's final database

METAL_QUAD = $(METAL)/rlu_quad
METAL_QUAD_ENV = $(rlu_quad_ENV) RESULTS_DIR=$(METAL_QUAD) REPORTS_DIR=$(METAL_QUAD)/reports
METAL_START = $(ECO_QUAD)/final/final
METAL_EDIT = metal/edit.txt

.PHONY: metal metal-checks
metal: $(METAL_QUAD)/synth/synth.v $(METAL_QUAD)/final/final.gds metal-views $(METAL)/rlu_top/final/final.gds metal-checks
	@echo "== metal-only change built"

metal-checks: metal-scan metal-spares metal-masks

# Synthesis of the RTL with both patches, with the frozen partition's script
# and settings, for the sign-off's equivalence
$(METAL_QUAD)/synth/synth.stamp: $(METAL_SRC)/stamp FORCE
	$(call stamp,$(metal_rlu_quad_RTL) $(rlu_quad_SDCS) tools/synth.tcl tools/tools.mk flow/rlu_quad/config.mk,\
	  $(metal_rlu_quad_RTL) $(rlu_quad_LIBS))

$(METAL_QUAD)/synth/synth.v: $(METAL_QUAD)/synth/synth.stamp
	@echo "== rlu_quad metal-only change synthesis"
	@rm -rf $(@D)/stages
	$(call logged,$(@D)/synth.log,DESIGN=rlu_quad SYNTH_DIR=$(@D) LIB_FILES="$(rlu_quad_LIBS)" \
	  LEF_FILES="$(SC_LEF) $(rlu_quad_MACRO_LEFS)" RTL_FILES="$(metal_rlu_quad_RTL)" BLACKBOXES="$(rlu_quad_BLACKBOXES)" \
	  SDC_FILE=flow/sdc/rlu_quad$(FLOW_GRADE).func.sdc DONT_USE_CELLS="$(SYNTH_DONT_USE)" CLOCK_GATE_CELL="$(SYNTH_CLOCK_GATE)" \
	  $(SYNTH_RUN))
	@$(SYNTH_SUMMARY) $(@D)/synth.log || true

# Layout stages, each from the checkpoint before it: the pin moves of the
# edit list on the ECO's final database, fill included, then the routing
# of the nets that they change
$(METAL_QUAD)/edit.stamp: $(METAL_START).odb FORCE
	$(call stamp,flow/scripts/metal_edit.tcl flow/scripts/common.tcl flow/scripts/eco_common.tcl \
	  flow/rlu_quad/settings.tcl $(METAL_EDIT) $(rlu_quad_SDCS))

$(METAL_QUAD)/edit.odb: $(METAL_QUAD)/edit.stamp
	@echo "== rlu_quad metal-only edit"
	$(call logged,$(METAL_QUAD)/logs/edit.log,$(METAL_QUAD_ENV) IN_DB=$(METAL_START).odb OUT_DB=$@ \
	  METAL_EDIT=$(METAL_EDIT) $(PNR_RUN) flow/scripts/metal_edit.tcl)
	@cat $(METAL_QUAD)/reports/edit.rpt

$(METAL_QUAD)/route.stamp: $(METAL_QUAD)/edit.odb FORCE
	$(call stamp,flow/scripts/metal_route.tcl flow/scripts/common.tcl flow/scripts/eco_common.tcl \
	  flow/rlu_quad/settings.tcl $(METAL_QUAD)/edit.nets $(rlu_quad_SDCS))

$(METAL_QUAD)/route.odb: private THREADS = $(ROUTE_THREADS)
$(METAL_QUAD)/route.odb: $(METAL_QUAD)/route.stamp
	@echo "== rlu_quad metal-only route"
	$(call logged,$(METAL_QUAD)/logs/route.log,$(METAL_QUAD_ENV) IN_DB=$(METAL_QUAD)/edit.odb OUT_DB=$@ \
	  $(PNR_RUN) flow/scripts/metal_route.tcl)
	@grep -E "^(drc_violations|antenna_nets|nets_rerouted|setup_wns|hold_wns)" $(METAL_QUAD)/reports/route.rpt || true

# Final database, DEF, netlist and parasitics, and the merged GDS
METAL_FINAL = $(METAL_QUAD)/final/final

$(METAL_FINAL).stamp: $(METAL_QUAD)/route.odb FORCE
	$(call stamp,flow/scripts/final.tcl flow/scripts/spef_corners.tcl flow/scripts/common.tcl flow/rlu_quad/settings.tcl \
	  $(rlu_quad_SDCS))

$(METAL_FINAL).odb: $(METAL_FINAL).stamp
	@echo "== rlu_quad metal-only final"
	$(call logged,$(METAL_QUAD)/logs/final.log,$(METAL_QUAD_ENV) IN_DB=$(METAL_QUAD)/route.odb OUT_DB=$@ \
	  $(PNR_RUN) flow/scripts/final.tcl)
	@grep -E "^(setup_wns|hold_wns|drc|antenna|open_supply)" $(METAL_QUAD)/reports/final.rpt

$(METAL_FINAL).gds: $(METAL_FINAL).odb flow/scripts/gds.py
	@echo "== rlu_quad metal-only GDS"
	$(call logged,$(METAL_QUAD)/logs/gds.log,klayout -zz -r flow/scripts/gds.py -rd tech_file=$(LAYER_TECH) \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(rlu_quad_LEFS)" \
	  -rd gds_files="$(SC_GDS) $(foreach macro,$(rlu_quad_MACROS),$(call SRAM_GDS,$(macro)))" \
	  -rd in_def=$(METAL_FINAL).def -rd design=rlu_quad -rd out_gds=$@)

# Views of the edited partition, made as the frozen partition's are
METAL_VIEWS = $(METAL_QUAD)/views
.PHONY: metal-views
metal-views: $(METAL_VIEWS)/rlu_quad.lef $(foreach corner,$(QUAD_CORNERS),$(METAL_VIEWS)/rlu_quad_$(corner).lib) \
  $(METAL_VIEWS)/rlu_quad.v $(METAL_VIEWS)/rlu_quad.spef $(foreach corner,$(QUAD_CORNERS),$(METAL_VIEWS)/rlu_quad_$(corner).spef) \
  $(patsubst flow/sdc/%,$(METAL_VIEWS)/%,$(rlu_quad_SDCS))

$(METAL_VIEWS)/rlu_quad.stamp: $(METAL_FINAL).odb FORCE
	$(call stamp,flow/scripts/abstract.tcl flow/scripts/common.tcl)

$(METAL_VIEWS)/rlu_quad.lef: $(METAL_VIEWS)/rlu_quad.stamp
	@echo "== rlu_quad metal-only abstract"
	$(call logged,$(METAL_QUAD)/logs/abstract.log,$(METAL_QUAD_ENV) IN_DB=$(METAL_FINAL).odb OUT_LEF=$@ \
	  $(PNR_RUN) flow/scripts/abstract.tcl)

define metal_view_rules
$(METAL_VIEWS)/rlu_quad_$(1).stamp: $(METAL_FINAL).odb FORCE
	$$(call stamp,$(METAL_FINAL)_$(1).spef flow/scripts/views.tcl flow/scripts/common.tcl $(rlu_quad_SDCS),$(rlu_quad_$(1)_LIBS))

$(METAL_VIEWS)/rlu_quad_$(1).lib: $(METAL_VIEWS)/rlu_quad_$(1).stamp
	@echo "== rlu_quad metal-only timing view, $(1) corner"
	$$(call logged,$(METAL_QUAD)/logs/views.$(1).log,$(METAL_QUAD_ENV) LIB_FILES="$(rlu_quad_$(1)_LIBS)" \
	  IN_DB=$(METAL_FINAL).odb SPEF_FILE=$(METAL_FINAL)_$(1).spef OUT_LIB=$$@ $(PNR_RUN) flow/scripts/views.tcl)
endef
$(foreach corner,$(QUAD_CORNERS),$(eval $(call metal_view_rules,$(corner))))

$(METAL_VIEWS)/rlu_quad.v: $(METAL_FINAL).odb
	@mkdir -p $(@D)
	@cp $(METAL_FINAL).v $@

$(METAL_VIEWS)/rlu_quad.spef: $(METAL_FINAL).odb
	@mkdir -p $(@D)
	@cp $(METAL_FINAL).spef $@

$(METAL_VIEWS)/rlu_quad_%.spef: $(METAL_FINAL).odb
	@mkdir -p $(@D)
	@cp $(METAL_FINAL)_$*.spef $@

$(METAL_VIEWS)/%.sdc: flow/sdc/%.sdc
	@mkdir -p $(@D)
	@cp $< $@

# The top's layout as it was, with the edited partition in its four places
METAL_TOP = $(METAL)/rlu_top/final

$(METAL_TOP)/final.gds: $(TOP_FINAL).odb $(METAL_FINAL).gds $(METAL_VIEWS)/rlu_quad.lef flow/scripts/gds.py
	@echo "== rlu_top GDS with the metal-only partition"
	@mkdir -p $(@D)
	@cp $(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef $(foreach corner,$(QUAD_CORNERS),$(TOP_FINAL)_$(corner).spef) $(@D)/
	$(call logged,$(METAL)/rlu_top/logs/gds.log,klayout -zz -r flow/scripts/gds.py -rd tech_file=$(LAYER_TECH) \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(rlu_top_MACRO_LEFS) $(METAL_VIEWS)/rlu_quad.lef" \
	  -rd gds_files="$(SC_GDS) $(foreach macro,$(rlu_top_MACROS),$(call SRAM_GDS,$(macro))) $(METAL_FINAL).gds" \
	  -rd in_def=$(@D)/final.def -rd design=rlu_top -rd out_gds=$@)

# Scan chains of the edited partition, traced and shifted as the project's
# scan check does
METAL_NETLIST = $(METAL_QUAD)/netlist
.PHONY: metal-scan metal-spares metal-masks

$(METAL_NETLIST)/final.v: $(METAL_FINAL).odb flow/scripts/netlist.tcl
	@echo "== rlu_quad metal-only netlist"
	$(call logged,$(METAL_NETLIST)/netlist.log,$(METAL_QUAD_ENV) IN_DB=$(METAL_FINAL).odb OUT_NETLIST=$@ \
	  $(PNR_RUN) flow/scripts/netlist.tcl)

metal-scan: $(METAL_NETLIST)/final.v checks/scan_chains.py checks/scan_shift_tb.sv
	$(call scan_check,rlu_quad,$(METAL_NETLIST)/final.v,$(METAL_QUAD)/scan)

# Spare cells used and left in each island, before and after the edit
metal-spares: $(METAL_FINAL).odb checks/spare_cells.py
	@echo "== rlu_quad spare cells, ECO partition and metal-only change"
	@python3 checks/spare_cells.py --before $(METAL_START).def --after $(METAL_FINAL).def \
	  --table $(METAL_QUAD)/reports/spares.rst

# Layers and masks in which the edited partition's GDS differs from the
# ECO partition's
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
metal-masks: $(METAL_FINAL).gds $(ECO_FINAL).gds flow/scripts/mask_diff.py
	@echo "== rlu_quad layers and masks of the metal-only change"
	$(call logged,$(METAL_QUAD)/logs/masks.log,klayout -zz -r flow/scripts/mask_diff.py -rd before=$(ECO_FINAL).gds \
	  -rd after=$(METAL_FINAL).gds -rd lyp=$(KIT_LAYERS) -rd report=$(METAL_QUAD)/reports/masks.txt)
	@grep -E "^(layer|masks|FAIL)" $(METAL_QUAD)/reports/masks.txt

# Show the comparison failing against the frozen partition's GDS, which
# lacks the ECO's cells
.PHONY: metal-masks-fault
metal-masks-fault: $(METAL_FINAL).gds $(ECO_FROZEN)/final/final.gds flow/scripts/mask_diff.py
	@echo "== rlu_quad masks of the metal-only change against the frozen partition"
	@mkdir -p $(METAL_QUAD)/masks-fault
	@! klayout -zz -r flow/scripts/mask_diff.py -rd before=$(ECO_FROZEN)/final/final.gds -rd after=$(METAL_FINAL).gds \
	  -rd lyp=$(KIT_LAYERS) -rd report=$(METAL_QUAD)/masks-fault/masks.txt > $(METAL_QUAD)/masks-fault/masks.log 2>&1
	@grep -m 3 "^FAIL" $(METAL_QUAD)/masks-fault/masks.txt
	@echo "the comparison failed on the frozen partition, as it must"

# Flat timing with the edited partition in all four places
.PHONY: flat-timing-metal
flat-timing-metal: $(foreach run,$(FLAT_RUNS),$(BUILD)/flat-metal/$(run).rpt)
	@grep -h "^PASS\|^FAIL" $(BUILD)/flat-metal/*.log
$(eval $(call flat_rules,flat-metal,$(METAL_QUAD),))
$(eval $(call flat_rules,flat-130,$(METAL_QUAD),_130))

# The kit's DRC deck with its extra rules, which a release leaves out on a
# design of over 10,000 cells, on every configuration's layout. Each runs
# sign-off's DRC alone in a folder of its own, and the markers are in its
# report there. The layouts are no prerequisites, so that this target
# never starts a layout stage
DRC_EXTRA_CONFIGS = $(SIGNOFF_CONFIGS)
.PHONY: drc-extra
drc-extra: $(foreach config,$(DRC_EXTRA_CONFIGS),drc-extra-$(config))

drc-extra-%:
	@echo "== $* sign-off DRC with the kit's extra rules, in $(BUILD)/signoff/drc-extra-$*"
	@signoff run signoff/$*.toml --only drc --out $(BUILD)/signoff/drc-extra-$* > $(BUILD)/signoff/drc-extra-$*.log 2>&1; \
	  status=$$?; tail -4 $(BUILD)/signoff/drc-extra-$*.log; exit $$status

# Show the spare check failing on a copy of the edited layout in which a
# spare inverter's input is taken off its tie cell onto the refusal's net
# while its output stays open
METAL_SPARES_FAULT = $(METAL_QUAD)/spares-fault
.PHONY: metal-spares-fault
metal-spares-fault: $(METAL_FINAL).odb checks/spare_cells.py
	@mkdir -p $(METAL_SPARES_FAULT)
	@gate=$$(awk '!/^#/ && NF == 4 {print $$1; exit}' $(METAL_EDIT)); \
	  net=$$(grep -m 1 -E "^ *- [^ ]+ .*\( $$gate Y \)" $(METAL_FINAL).def | awk '{print $$2}'); \
	  test -n "$$net" || { echo "no net found on the output of $$gate"; exit 1; }; \
	  sed -e 's/ ( spare_scanner_8 A )//' -e "s/^\( *- $$net \)/\1( spare_scanner_8 A ) /" $(METAL_FINAL).def \
	  > $(METAL_SPARES_FAULT)/final.def
	@! cmp -s $(METAL_FINAL).def $(METAL_SPARES_FAULT)/final.def || { echo "the copy was not changed"; exit 1; }
	@echo "== rlu_quad spare cells, with a spare inverter's input on the refusal's net"
	@! python3 checks/spare_cells.py --before $(METAL_START).def --after $(METAL_SPARES_FAULT)/final.def \
	  > $(METAL_SPARES_FAULT)/spares.log 2>&1
	@grep "^FAIL spare_scanner_8" $(METAL_SPARES_FAULT)/spares.log
	@echo "the spare check failed on the open spare, as it must"
