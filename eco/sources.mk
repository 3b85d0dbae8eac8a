# ECO sources

# The ECO's RTL and test changes stand as patches, applied to a copy of the
# frozen sources, so that the frozen design keeps building unchanged
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(sort $(wildcard rtl/*/*.v model/*.sv tb/*.sv tb/*.svh tb/*.f tb/cells/*.v model/cells/*.v))

$(ECO_SRC)/stamp: $(ECO_SOURCES) $(ECO_PATCHES) eco/sources.mk
	@echo "== ECO sources, patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@touch $@

eco_rlu_quad_RTL = $(addprefix $(ECO_SRC)/,$(rlu_quad_RTL))
eco_rlu_top_RTL = $(addprefix $(ECO_SRC)/,$(rlu_top_RTL))

# Testbench runs on the ECO's RTL, four-state, outside sign-off
ECO_SIM_RUNS = $(SIM_RUNS) maintenance maint_errors maint_traffic $(ECO_ORDERS)

# Every order of the three maintenance runs, as the windows of one chain
ECO_ORDERS = maint_errors,maintenance,maint_traffic,maint_errors,maintenance,maint_errors,maint_traffic,maintenance,maint_errors

ECO_SIM_FILES = $(SIM_SRAM) $(addprefix $(ECO_SRC)/,$(filter-out $(SIM_SRAM),$(SIM_FILES)))
.PHONY: eco-src eco-sim
eco-src: $(ECO_SRC)/stamp

eco-sim: $(ECO_SRC)/stamp
	@mkdir -p $(ECO)/sim
	@printf '%s\n' +define+FUNCTIONAL +incdir+$(ECO_SRC)/tb $(ECO_SIM_FILES) > $(ECO)/sim/files.f
	@for run in $(ECO_SIM_RUNS); do \
	  $(SIM_RUN) -f $(ECO)/sim/files.f --seed 1 +test=$$run +period_ns=8.503 > $(ECO)/sim/$$run.log 2>&1; \
	  echo "$$run: $$(tail -1 $(ECO)/sim/$$run.log)"; \
	  tail -1 $(ECO)/sim/$$run.log | grep -q "^BENCH PASS" || exit 1; \
	done
