# Hand-off views for chip integration

HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_SETS = frozen eco metal metal_130 compact
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# Sources of each set
# The ECO and the metal-only change leave the top's layout as it is and
# merge only the top's GDS with the new partition, so their tops take the
# database, netlist and parasitics from the frozen build and the blocks'
# views from their own
handoff_frozen_SOURCE = $(BUILD)
handoff_eco_SOURCE = $(BUILD)/eco
handoff_eco_rlu_top_LAYOUT = $(BUILD)
handoff_metal_SOURCE = $(BUILD)/metal
handoff_metal_rlu_top_LAYOUT = $(BUILD)
handoff_metal_130_SOURCE = $(BUILD)/metal
handoff_metal_130_rlu_top_LAYOUT = $(BUILD)
handoff_compact_SOURCE = $(BUILD)/compact

# Settings folder of a level in a set, given the set and the level. The
# compact derivative builds the same designs from settings of its own
handoff_compact_rlu_quad_LEVEL = rlu_quad_compact
handoff_compact_rlu_top_LEVEL = rlu_top_compact
handoff_level = $(or $(handoff_$(1)_$(2)_LEVEL),$(2))

# Constraints of a mode, given the set, the level and the mode. The 130 MHz
# grade's set takes the grade's function-mode constraints
handoff_metal_130_GRADE = _130
handoff_sdc = flow/sdc/$(2)$(if $(filter func,$(3)),$(handoff_$(1)_GRADE)).$(3).sdc

# Blocks that a level places, and levels whose abstract and timing views
# are the ones that the level above was built and signed off with
handoff_rlu_top_BLOCKS = rlu_quad
HANDOFF_VIEWS_COPIED = rlu_quad

# Final database of a level in a set, given the set and the level
handoff_final = $(or $(handoff_$(1)_$(2)_LAYOUT),$(handoff_$(1)_SOURCE))/$(2)/final/final
handoff_views = $(handoff_$(1)_SOURCE)/$(2)/views

# Libraries of a corner, given the set, the level and the corner
handoff_LIBS_slow = LIBS
handoff_LIBS_typ = TYP_LIBS
handoff_LIBS_fast = FAST_LIBS
handoff_libs = $($(call handoff_level,$(1),$(2))_$(handoff_LIBS_$(3))) \
  $(foreach block,$(handoff_$(2)_BLOCKS),$(call handoff_views,$(1),$(block))/$(block)_$(3).lib)

# Parasitics of each corner as the sign-off makes them: one extraction with
# the kit's OpenRCX rules and the technology LEF's via resistances, scaled
# for each corner by the factors of flow/scripts/spef_corners.tcl
HANDOFF_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Content stamp of inputs that other rules make, which are hashed and not
# made prerequisites, so that a hand-off never starts a build of its
# sources; a missing input stops it
define handoff_stamp
	@for file in $(1); do test -f $$file || { echo "missing hand-off input $$file"; exit 1; }; done
	$(call stamp,$(1),$(2))
endef

# Rules of one level in one set
define handoff_rules
handoff_$(1)_$(2)_OUT = $(HANDOFF)/$(1)/$(2)
handoff_$(1)_$(2)_LOGS = $(HANDOFF_LOGS)/$(1)/$(2)
handoff_$(1)_$(2)_FINAL = $(call handoff_final,$(1),$(2))
handoff_$(1)_$(2)_ENV = DESIGN_NAME=$(2)$(if $(handoff_$(1)_$(2)_LEVEL), FLOW_LEVEL=$(handoff_$(1)_$(2)_LEVEL)) \
  REPORTS_DIR=$(HANDOFF_LOGS)/$(1)/$(2) IN_DB=$$(handoff_$(1)_$(2)_FINAL).odb \
  LIB_FILES="$(call handoff_libs,$(1),$(2),slow)" FAST_LIB_FILES="$(call handoff_libs,$(1),$(2),fast)"
HANDOFF_FILES_$(1) += $$(addprefix $$(handoff_$(1)_$(2)_OUT)/$(2),.gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

# GDS and netlist
# A GDS merged beside a layout of another set must have been made from the
# very layout whose database the other views here are read from
$$(handoff_$(1)_$(2)_LOGS)/gds.stamp: FORCE
	$(if $(handoff_$(1)_$(2)_LAYOUT),@cmp -s $(handoff_$(1)_SOURCE)/$(2)/final/final.def $(handoff_$(1)_$(2)_LAYOUT)/$(2)/final/final.def \
	  || { echo "$(handoff_$(1)_SOURCE)/$(2)/final/final.gds was merged from another layout than $(handoff_$(1)_$(2)_LAYOUT)/$(2)/final"; exit 1; })
	$$(call handoff_stamp,$(handoff_$(1)_SOURCE)/$(2)/final/final.gds)

$$(handoff_$(1)_$(2)_OUT)/$(2).gds: $$(handoff_$(1)_$(2)_LOGS)/gds.stamp
	@mkdir -p $$(@D)
	@cp $(handoff_$(1)_SOURCE)/$(2)/final/final.gds $$@

$$(handoff_$(1)_$(2)_LOGS)/netlist.stamp: FORCE
	$$(call handoff_stamp,$$(handoff_$(1)_$(2)_FINAL).v)

$$(handoff_$(1)_$(2)_OUT)/$(2).v: $$(handoff_$(1)_$(2)_LOGS)/netlist.stamp
	@mkdir -p $$(@D)
	@cp $$(handoff_$(1)_$(2)_FINAL).v $$@

# Parasitics of every corner, from one extraction
$$(handoff_$(1)_$(2)_LOGS)/spef.stamp: FORCE
	$$(call handoff_stamp,$$(handoff_$(1)_$(2)_FINAL).odb flow/scripts/handoff_spef.tcl flow/scripts/spef_corners.tcl $(TECH_LEF) \
	  $(HANDOFF_RCX_RULES))

$(foreach corner,$(HANDOFF_CORNERS),$$(handoff_$(1)_$(2)_OUT)/$(2)_$(corner).spef) &: $$(handoff_$(1)_$(2)_LOGS)/spef.stamp
	@echo "== $(1) $(2) parasitics, $(HANDOFF_CORNERS) corners"
	@mkdir -p $$(handoff_$(1)_$(2)_OUT)
	$$(call logged,$$(handoff_$(1)_$(2)_LOGS)/spef.log,IN_DB=$$(handoff_$(1)_$(2)_FINAL).odb RCX_RULES=$(HANDOFF_RCX_RULES) \
	  OUT_PREFIX=$$(handoff_$(1)_$(2)_OUT)/$(2)_ $(PNR_RUN) flow/scripts/handoff_spef.tcl)

# Standalone constraints of each mode, checked against the project's
$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_rules,$(1),$(2),$(mode)))

# Abstract and timing views
$(if $(filter $(2),$(HANDOFF_VIEWS_COPIED)),$(call handoff_copied_views,$(1),$(2)),$(call handoff_written_views,$(1),$(2)))
endef

define handoff_sdc_rules
$$(handoff_$(1)_$(2)_LOGS)/$(3).sdc.stamp: $$(handoff_$(1)_$(2)_OUT)/$(2)_slow.spef $$(handoff_$(1)_$(2)_OUT)/$(2)_fast.spef FORCE
	$$(call handoff_stamp,$$(handoff_$(1)_$(2)_FINAL).odb $(call handoff_sdc,$(1),$(2),$(3)) $$($(call handoff_level,$(1),$(2))_SDCS) \
	  flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl flow/scripts/handoff_facts.tcl flow/scripts/common.tcl \
	  flow/$(call handoff_level,$(1),$(2))/settings.tcl \
	  $(call handoff_libs,$(1),$(2),slow) $(call handoff_libs,$(1),$(2),fast))

$$(handoff_$(1)_$(2)_OUT)/$(2).$(3).sdc: $$(handoff_$(1)_$(2)_LOGS)/$(3).sdc.stamp
	@echo "== $(1) $(2) standalone constraints, $(3) mode"
	$$(call logged,$$(handoff_$(1)_$(2)_LOGS)/sdc.$(3).log,$$(handoff_$(1)_$(2)_ENV) SDC_FILE=$(call handoff_sdc,$(1),$(2),$(3)) \
	  SPEF_PREFIX=$$(handoff_$(1)_$(2)_OUT)/$(2)_ OUT_SDC=$$@ FACTS_FILE=$$(handoff_$(1)_$(2)_LOGS)/$(3).facts \
	  $(PNR_RUN) flow/scripts/handoff_sdc.tcl)
	$$(call logged,$$(handoff_$(1)_$(2)_LOGS)/sdc_check.$(3).log,$$(handoff_$(1)_$(2)_ENV) SDC_FILE=$$@ \
	  SPEF_PREFIX=$$(handoff_$(1)_$(2)_OUT)/$(2)_ FACTS_FILE=$$(handoff_$(1)_$(2)_LOGS)/$(3).facts \
	  $(PNR_RUN) flow/scripts/handoff_sdc_check.tcl)
	@grep -h "^PASS" $$(handoff_$(1)_$(2)_LOGS)/sdc_check.$(3).log

endef

# Views of a block, copied from its own views
define handoff_copied_views
$$(handoff_$(1)_$(2)_LOGS)/views.stamp: FORCE
	$$(call handoff_stamp,$(addprefix $(call handoff_views,$(1),$(2))/$(2),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)))

$$(handoff_$(1)_$(2)_OUT)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$$(handoff_$(1)_$(2)_OUT)/$(2)_$(corner).lib) &: $$(handoff_$(1)_$(2)_LOGS)/views.stamp
	@mkdir -p $$(handoff_$(1)_$(2)_OUT)
	@cp $(addprefix $(call handoff_views,$(1),$(2))/$(2),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) $$(handoff_$(1)_$(2)_OUT)/

endef

# Views of a level written here: the abstract, and the timing view of each
# corner in a session of its own, with that corner's parasitics
define handoff_written_views
$$(handoff_$(1)_$(2)_LOGS)/abstract.stamp: FORCE
	$$(call handoff_stamp,$$(handoff_$(1)_$(2)_FINAL).odb flow/scripts/abstract.tcl flow/scripts/common.tcl \
	  flow/$(call handoff_level,$(1),$(2))/settings.tcl \
	  $(call handoff_sdc,$(1),$(2),func) $(call handoff_libs,$(1),$(2),slow))

$$(handoff_$(1)_$(2)_OUT)/$(2).lef: $$(handoff_$(1)_$(2)_LOGS)/abstract.stamp
	@echo "== $(1) $(2) abstract"
	$$(call logged,$$(handoff_$(1)_$(2)_LOGS)/abstract.log,$$(handoff_$(1)_$(2)_ENV) SDC_FILE=$(call handoff_sdc,$(1),$(2),func) OUT_LEF=$$@ \
	  $(PNR_RUN) flow/scripts/abstract.tcl)

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view_rules,$(1),$(2),$(corner)))
endef

define handoff_view_rules
$$(handoff_$(1)_$(2)_LOGS)/view_$(3).stamp: $$(handoff_$(1)_$(2)_OUT)/$(2)_$(3).spef FORCE
	$$(call handoff_stamp,$$(handoff_$(1)_$(2)_FINAL).odb flow/scripts/handoff_views.tcl flow/scripts/common.tcl \
	  flow/$(call handoff_level,$(1),$(2))/settings.tcl $$($(call handoff_level,$(1),$(2))_SDCS) $(call handoff_libs,$(1),$(2),$(3)))

$$(handoff_$(1)_$(2)_OUT)/$(2)_$(3).lib: $$(handoff_$(1)_$(2)_LOGS)/view_$(3).stamp
	@echo "== $(1) $(2) timing view, $(3) corner"
	$$(call logged,$$(handoff_$(1)_$(2)_LOGS)/view_$(3).log,$$(handoff_$(1)_$(2)_ENV) LIB_FILES="$(call handoff_libs,$(1),$(2),$(3))" \
	  SDC_FILE=$(call handoff_sdc,$(1),$(2),func) SPEF_FILE=$$(handoff_$(1)_$(2)_OUT)/$(2)_$(3).spef OUT_LIB=$$@ \
	  $(PNR_RUN) flow/scripts/handoff_views.tcl)

endef

$(foreach set,$(HANDOFF_SETS),$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(set),$(level)))))

# Targets of each set, and the list of files with their checksums
.PHONY: handoff $(addprefix handoff-,$(HANDOFF_SETS))
$(foreach set,$(HANDOFF_SETS),$(eval handoff-$(set): $$(HANDOFF_FILES_$(set))))

handoff: $(HANDOFF)/README.rst

$(HANDOFF)/README.rst: $(foreach set,$(HANDOFF_SETS),$(HANDOFF_FILES_$(set))) flow/handoff.mk
	@echo "== hand-off file list"
	@{ echo "Youngberry-RLU hand-off views"; echo "============================="; echo; \
	  echo "This file is generated by make handoff. Do not edit it."; echo; \
	  echo "The folder frozen holds the views of the frozen design, the folder eco those of the ECO and"; \
	  echo "the folder metal those of the metal-only change, each with a folder for the partition rlu_quad"; \
	  echo "and one for the top rlu_top. The tops of eco and metal have the frozen top's layout, netlist"; \
	  echo "and parasitics, and their own partition's views and GDS. The folder metal_130 holds the"; \
	  echo "metal-only change's views with the function-mode constraints of the 130 MHz grade. The folder"; \
	  echo "compact holds the views of the compact derivative, whose partition and top each have a layout"; \
	  echo "of their own, and whose top is timed with the compact partition's views."; echo; \
	  echo "Files and their SHA-256 checksums:"; echo; echo "::"; echo; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(filter $(HANDOFF)/%,$^)) | sed 's/^/   /'; } > $@.new
	@mv $@.new $@
	@echo "$(words $(filter $(HANDOFF)/%,$^)) files listed in $@"

# Show the check of the standalone constraints failing on a copy of the
# partition's that lacks one output delay, and on one that sources a file
HANDOFF_FAULT = $(HANDOFF_LOGS)/fault
.PHONY: handoff-sdc-fault
handoff-sdc-fault: $(HANDOFF)/frozen/rlu_quad/rlu_quad.func.sdc
	@mkdir -p $(HANDOFF_FAULT)
	@awk '/^set_output_delay/ && !done { done = 1; next } { print }' $< > $(HANDOFF_FAULT)/dropped.sdc
	@{ echo "source /opt/signoff/sdc.tcl"; cat $<; } > $(HANDOFF_FAULT)/sourced.sdc
	@for fault in dropped sourced; do \
	  echo "== standalone constraints check on the $$fault copy"; \
	  if $(handoff_frozen_rlu_quad_ENV) SDC_FILE=$(HANDOFF_FAULT)/$$fault.sdc SPEF_PREFIX=$(handoff_frozen_rlu_quad_OUT)/rlu_quad_ \
	    FACTS_FILE=$(handoff_frozen_rlu_quad_LOGS)/func.facts $(PNR_RUN) flow/scripts/handoff_sdc_check.tcl \
	    > $(HANDOFF_FAULT)/$$fault.log 2>&1; then \
	    echo "the check passed the $$fault copy"; exit 1; \
	  fi; \
	  grep "^FAIL" $(HANDOFF_FAULT)/$$fault.log || exit 1; \
	done
	@echo "the standalone constraints check failed on both copies, as it must"
