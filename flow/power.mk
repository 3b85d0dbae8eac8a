# Power breakdown of sign-off runs

# The page is runs/$(POWER_RUN)-power.rst. It reads the sign-off runs in
# POWER_SIGNOFF and keeps the clock-pin tables in POWER_TABLES
POWER_RUN =
POWER_SIGNOFF = $(BUILD)/signoff
POWER_TABLES = $(BUILD)/power
POWER_CONFIGS = rlu_quad_metal rlu_top_metal
POWER_PAGE = runs/$(POWER_RUN)-power.rst
POWER_OPENROAD = openroad -no_splash -no_init -threads 4 -exit

ifneq ($(filter power-breakdown,$(MAKECMDGOALS)),)
ifeq ($(POWER_RUN),)
$(error give the page's run number, as in make power-breakdown POWER_RUN=024)
endif
endif

# Clock-pin power of every register and clock gate of a sign-off run. The
# stamp holds the run's folder and report, so that a new run or another
# folder makes the table again, and no rule here starts a sign-off
define power_rules
$(POWER_TABLES)/$(1).stamp: FORCE
	@test -f $(POWER_SIGNOFF)/$(1)/report.json || { echo "no finished sign-off run in $(POWER_SIGNOFF)/$(1)"; exit 1; }
	$$(call stamp,$(POWER_SIGNOFF)/$(1)/report.json flow/scripts/power_clock_pins.tcl,$(abspath $(POWER_SIGNOFF)/$(1)))

$(POWER_TABLES)/$(1).tsv: $(POWER_TABLES)/$(1).stamp
	@echo "== $(1) clock-pin power"
	$$(call logged,$(POWER_TABLES)/$(1).log,SIGNOFF_RUN=$(POWER_SIGNOFF)/$(1) TYP_LIB=$(SC_TYP_LIB) OUT_TSV=$$@ \
	  $(POWER_OPENROAD) flow/scripts/power_clock_pins.tcl)
	@tail -1 $(POWER_TABLES)/$(1).log
endef
$(foreach config,$(POWER_CONFIGS),$(eval $(call power_rules,$(config))))

# Tables of both configurations on one page
.PHONY: power-breakdown
power-breakdown: $(POWER_PAGE)

$(POWER_PAGE): $(foreach config,$(POWER_CONFIGS),$(POWER_TABLES)/$(config).tsv) flow/scripts/power_breakdown.py
	@echo "== power breakdown of $(POWER_CONFIGS)"
	@python3 flow/scripts/power_breakdown.py --out $@ \
	  $(foreach config,$(POWER_CONFIGS),--config $(POWER_SIGNOFF)/$(config) $(POWER_TABLES)/$(config).tsv)
