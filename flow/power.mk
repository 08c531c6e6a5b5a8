# Power by unit from a sign-off build

# Release name and sign-off build folder of the record
# POWER_BUILD holds signoff/LEVEL/ and LEVEL/ for both levels, as a build folder after
# make signoff does. POWER_RTL_DIR must hold that release's RTL, for the monitor run.
RELEASE := 2-1
POWER_BUILD := $(BUILD)
POWER_RTL_DIR := rtl
POWER_BEFORE :=
POWER_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)
POWER_OUT := $(BUILD)/power/$(RELEASE)
POWER_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_SIM_FILES := --timescale 1ns/1ps +define+FUNCTIONAL -Itb \
  $(sort $(wildcard $(POWER_RTL_DIR)/*.sv)) tb/dahlgren_ec_tb.sv tb/cells/sg13g2_slgcp_1.sv \
  $(foreach macro,$(CHANNEL_SRAMS) $(TOP_SRAMS),$(POWER_SRAM_MODELS)/$(macro).v) \
  $(POWER_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(POWER_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tests/power/power_monitor.sv

# Run the bench's workload with the monitor bound into the RTL
# The run takes the bench's plusargs as sign-off's power check does, so its counts
# cover the same cycles as the gate-level activity.
$(POWER_OUT)/monitor/run.log: $(sort $(wildcard $(POWER_RTL_DIR)/*.sv)) tests/power/power_monitor.sv tb/dahlgren_ec_tb.sv
	@echo "power monitor: building the bench with the monitor"
	$(call verilate,dahlgren_ec_tb,$(POWER_OUT)/monitor/obj,$(POWER_SIM_FILES))
	@echo "power monitor: running test=workload"
	@$(POWER_OUT)/monitor/obj/Vdahlgren_ec_tb +verilator+seed+1 +test=workload +period_ns=7.35 > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	@grep -q '^BENCH PASS' $@.new || { tail -20 $@.new; echo "power monitor: the workload did not pass"; exit 1; }
	@mv $@.new $@
	@echo "power monitor: $$(grep -c '^POWER ' $@) counts in $@"
power-monitor: $(POWER_OUT)/monitor/run.log
.PHONY: power-monitor

# Write the run record of one release
power-record: $(POWER_OUT)/monitor/run.log
	python3 scripts/power_table.py --release $(RELEASE) --commit '$(POWER_COMMIT)' \
	  --monitor $< $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) \
	  --out runs/power-release-$(RELEASE).rst $(POWER_BUILD)
.PHONY: power-record

# Compare the build with itself, which must show no change in any row
power-compare-self:
	@mkdir -p $(POWER_OUT)/self
	python3 scripts/power_table.py --release $(RELEASE) --commit '$(POWER_COMMIT)' --expect-same \
	  --before $(POWER_BUILD) --out $(POWER_OUT)/self/record.rst $(POWER_BUILD)
	@echo "power compare: the build equals itself in every row"
.PHONY: power-compare-self

# Show that the table refuses a truncated instance list
power-record-bad-input:
	@rm -rf $(POWER_OUT)/bad && mkdir -p $(POWER_OUT)/bad/signoff
	@for level in ec_channel dahlgren_ec; do \
	  mkdir -p $(POWER_OUT)/bad/signoff/$$level/power; \
	  ln -s $(abspath $(POWER_BUILD))/$$level $(POWER_OUT)/bad/$$level; \
	  for item in $(abspath $(POWER_BUILD))/signoff/$$level/*; do \
	    [ "$$(basename $$item)" = power ] || ln -s $$item $(POWER_OUT)/bad/signoff/$$level/; \
	  done; \
	  cp $(POWER_BUILD)/signoff/$$level/power/clocks.log $(POWER_BUILD)/signoff/$$level/power/power.tcl \
	    $(POWER_OUT)/bad/signoff/$$level/power/; \
	  cp $(POWER_BUILD)/signoff/$$level/power/instances.tsv $(POWER_OUT)/bad/signoff/$$level/power/; \
	done
	@lines=$$(wc -l < $(POWER_OUT)/bad/signoff/ec_channel/power/instances.tsv); \
	  head -n $$((lines * 9 / 10)) $(POWER_BUILD)/signoff/ec_channel/power/instances.tsv \
	  > $(POWER_OUT)/bad/signoff/ec_channel/power/instances.tsv
	@echo "power table on a channel instance list cut to nine tenths"
	@if python3 scripts/power_table.py --release bad \
	    --out $(POWER_OUT)/bad/record.rst $(POWER_OUT)/bad; then \
	  echo "power table: FAIL, the truncated list was taken"; exit 1; fi
	@echo "power table: the truncated list was refused, as it must be"
.PHONY: power-record-bad-input
