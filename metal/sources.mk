# Sources of the metal-only change

# The metal-only change stands as patches on top of the ECO's, applied to a
# copy of the frozen sources, so that the frozen design and the ECO keep
# building unchanged
METAL = $(BUILD)/metal
METAL_SRC = $(METAL)/src
METAL_PATCHES = $(sort $(wildcard metal/*.patch))

$(METAL_SRC)/stamp: $(ECO_SOURCES) $(ECO_PATCHES) $(METAL_PATCHES) eco/sources.mk metal/sources.mk
	@echo "== metal-only change sources, patched copy in $(METAL_SRC)"
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	@cp -r rtl model tb $(METAL_SRC)/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@touch $@

metal_rlu_quad_RTL = $(addprefix $(METAL_SRC)/,$(rlu_quad_RTL))
metal_rlu_top_RTL = $(addprefix $(METAL_SRC)/,$(rlu_top_RTL))

# Testbench runs on the patched RTL, four-state, outside sign-off: the
# ECO's runs, then those of the metal-only change
METAL_SIM_RUNS = $(ECO_SIM_RUNS) $(METAL_RUNS)
METAL_RUNS = doorbell doorbell_traffic doorbell_wrap $(METAL_ORDERS)

# The ECO's chain with both orders of the doorbell runs after it, and the
# wrap run, as in the sign-off bench
METAL_ORDERS = $(ECO_ORDERS),doorbell,doorbell_traffic,doorbell,doorbell_wrap

METAL_SIM_FILES = $(SIM_SRAM) $(addprefix $(METAL_SRC)/,$(filter-out $(SIM_SRAM),$(SIM_FILES)))
.PHONY: metal-src metal-sim
metal-src: $(METAL_SRC)/stamp

metal-sim: $(METAL_SRC)/stamp
	@mkdir -p $(METAL)/sim
	@printf '%s\n' +define+FUNCTIONAL +incdir+$(METAL_SRC)/tb $(METAL_SIM_FILES) > $(METAL)/sim/files.f
	@for run in $(METAL_SIM_RUNS); do \
	  $(SIM_RUN) -f $(METAL)/sim/files.f --seed 1 +test=$$run +period_ns=8.503 > $(METAL)/sim/$$run.log 2>&1; \
	  echo "$$run: $$(tail -1 $(METAL)/sim/$$run.log)"; \
	  tail -1 $(METAL)/sim/$$run.log | grep -q "^BENCH PASS" || exit 1; \
	done

# Show the doorbell runs failing on release 1.1's ECO, whose RTL purges
# doorbells: the ECO's patches with the metal-only bench and model, without
# the metal-only RTL patch
METAL_FAULT = $(METAL)/bench-fault
METAL_FAULT_RUNS = doorbell doorbell_traffic
.PHONY: metal-bench-fault
metal-bench-fault: $(ECO_SOURCES) $(ECO_PATCHES) metal/model.patch metal/tb.patch
	@rm -rf $(METAL_FAULT)
	@mkdir -p $(METAL_FAULT)
	@cp -r rtl model tb $(METAL_FAULT)/
	@for patch in $(ECO_PATCHES) metal/model.patch metal/tb.patch; do \
	  patch -d $(METAL_FAULT) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@! grep -q "TYPE_DOORBELL" $(METAL_FAULT)/rtl/quad/rlu_quad_aging.v || { echo "the copy refuses doorbells"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL +incdir+$(METAL_FAULT)/tb $(SIM_SRAM) \
	  $(addprefix $(METAL_FAULT)/,$(filter-out $(SIM_SRAM),$(SIM_FILES))) > $(METAL_FAULT)/files.f
	@echo "== doorbell runs on the ECO's RTL, logs in $(METAL_FAULT)"
	@for run in $(METAL_FAULT_RUNS); do \
	  $(SIM_RUN) -f $(METAL_FAULT)/files.f --seed 1 +test=$$run +period_ns=8.503 > $(METAL_FAULT)/$$run.log 2>&1; \
	  echo "$$run: $$(tail -1 $(METAL_FAULT)/$$run.log)"; \
	  grep -m 2 "^ERROR [0-9]" $(METAL_FAULT)/$$run.log || exit 1; \
	  tail -1 $(METAL_FAULT)/$$run.log | grep -q "^BENCH FAIL" || exit 1; \
	done
	@echo "the bench failed on the ECO's RTL, which purges doorbells, as it must"

# Show doorbell_wrap failing on a copy of the metal-only RTL whose sweep
# rewrites no timestamp while the scanner's last inspected head is a
# doorbell, so that the ages behind a held doorbell wrap and read young.
# The unmodified sources must pass the same run
WRAP_FAULT = $(METAL)/wrap-fault
WRAP_FAULT_FILES = $(SIM_SRAM) $(addprefix $(WRAP_FAULT)/,$(filter-out $(SIM_SRAM),$(SIM_FILES)))
.PHONY: doorbell-wrap-fault
doorbell-wrap-fault: $(METAL_SRC)/stamp
	@rm -rf $(WRAP_FAULT)
	@mkdir -p $(WRAP_FAULT)
	@cp -r $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb $(WRAP_FAULT)/
	@sed -i "s/wire        sweep_fix  = ~(^ts_rdata) \& sweep_old \& ~cancel_now;/wire        sweep_fix  = ~(^ts_rdata) \& sweep_old \& ~cancel_now \& ~doorbell;/" \
	  $(WRAP_FAULT)/rtl/quad/rlu_quad_aging.v
	@! cmp -s $(METAL_SRC)/rtl/quad/rlu_quad_aging.v $(WRAP_FAULT)/rtl/quad/rlu_quad_aging.v || \
	  { echo "no sweep rewrite found to break"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL +incdir+$(METAL_SRC)/tb $(METAL_SIM_FILES) > $(WRAP_FAULT)/rtl.f
	@printf '%s\n' +define+FUNCTIONAL +incdir+$(WRAP_FAULT)/tb $(WRAP_FAULT_FILES) > $(WRAP_FAULT)/fault.f
	@echo "== doorbell_wrap on the metal-only RTL and on the copy whose sweep skips after a doorbell, logs in $(WRAP_FAULT)"
	@$(SIM_RUN) -f $(WRAP_FAULT)/rtl.f --seed 1 +test=doorbell_wrap +period_ns=8.503 > $(WRAP_FAULT)/rtl.log 2>&1 & \
	  $(SIM_RUN) -f $(WRAP_FAULT)/fault.f --seed 1 +test=doorbell_wrap +period_ns=8.503 > $(WRAP_FAULT)/fault.log 2>&1; wait
	@echo "RTL: $$(tail -1 $(WRAP_FAULT)/rtl.log)"
	@tail -1 $(WRAP_FAULT)/rtl.log | grep -q "^BENCH PASS"
	@echo "copy whose sweep skips after a doorbell: $$(tail -1 $(WRAP_FAULT)/fault.log)"
	@grep -m 3 "^ERROR [0-9]" $(WRAP_FAULT)/fault.log
	@tail -1 $(WRAP_FAULT)/fault.log | grep -q "^BENCH FAIL"
	@echo "doorbell_wrap failed on the ages that wrapped behind a doorbell, as it must"
