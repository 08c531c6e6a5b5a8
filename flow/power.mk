# Power by unit from a sign-off build

# Build that the record reads, for the release named in the Makefile
# POWER_BUILD holds the sign-off runs in signoff/ and the layouts that they read, as the
# build folder does after make signoff. The record names the build by POWER_COMMIT and
# POWER_TARGET and never by its folder, so both must be the ones that made it.
POWER_BUILD := $(patsubst %/signoff,%,$(SIGNOFF_OUT))
POWER_RUNS := $(CHANNEL_CONFIG) $(TOP_CONFIG)
POWER_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)
POWER_TARGET := make$(if $(GRADE_SUFFIX), GRADE=$(GRADE)) signoff SIGNOFF_FLAGS=--release
POWER_RECORD := runs/power-release-$(subst .,-,$(RELEASE))$(GRADE_SUFFIX).rst
POWER_OUT := $(BUILD)/power/$(subst .,-,$(RELEASE))

# Earlier build to compare with, named the same way
POWER_BEFORE :=
POWER_BEFORE_RELEASE :=
POWER_BEFORE_COMMIT :=
POWER_BEFORE_TARGET := $(POWER_TARGET)
POWER_BEFORE_RUNS := $(POWER_RUNS)

# Take the RTL and testbench of the named commit, with the grade's clock period from that
# commit's design description
# The stamp is rewritten only when the commit or the period changes, so the monitor run
# is not repeated for nothing.
POWER_SOURCE := $(POWER_OUT)/source
$(POWER_SOURCE)/stamp: FORCE
	@mkdir -p $(@D)
	@commit=$$(git rev-parse --verify --short '$(POWER_COMMIT)^{commit}') \
	  || { echo "power monitor: FAIL, '$(POWER_COMMIT)' is not a commit"; exit 1; }; \
	design=$$(git show $$commit:signoff/$(TOP_CONFIG).toml | sed -n 's/^design *= *"\(.*\)"$$/\1/p') \
	  || { echo "power monitor: FAIL, commit $$commit has no signoff/$(TOP_CONFIG).toml"; exit 1; }; \
	period=$$(git show $$commit:$$design | python3 -c 'import json, sys; print(json.load(sys.stdin)["clocks"][0]["period_ns"])') \
	  || { echo "power monitor: FAIL, no clock period in $$design of commit $$commit"; exit 1; }; \
	if [ "$$(cat $@ 2>/dev/null)" != "commit $$commit period_ns $$period" ]; then \
	  rm -rf $(POWER_SOURCE)/rtl $(POWER_SOURCE)/tb; \
	  git archive $$commit rtl tb | tar -x -C $(POWER_SOURCE); \
	  LC_ALL=C ls $(POWER_SOURCE)/rtl/*.sv > $(POWER_SOURCE)/rtl.f; \
	  echo "commit $$commit period_ns $$period" > $@; \
	  echo "power monitor: RTL and testbench of commit $$commit, period $$period ns from $$design"; \
	fi

POWER_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_SIM_FILES := --timescale 1ns/1ps +define+FUNCTIONAL -I$(POWER_SOURCE)/tb \
  -f $(POWER_SOURCE)/rtl.f $(POWER_SOURCE)/tb/dahlgren_ec_tb.sv $(POWER_SOURCE)/tb/cells/sg13g2_slgcp_1.sv \
  $(foreach macro,$(CHANNEL_SRAMS) $(TOP_SRAMS),$(POWER_SRAM_MODELS)/$(macro).v) \
  $(POWER_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(POWER_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tests/power/power_monitor.sv

# Run the bench's workload with the monitor bound into the RTL
# The run takes the bench's plusargs as sign-off's power check does, so its counts
# cover the same cycles as the gate-level activity. The log's first line names the
# commit and the period, which the table checks against the build.
$(POWER_OUT)/monitor/run.log: $(POWER_SOURCE)/stamp tests/power/power_monitor.sv
	@echo "power monitor: building the bench with the monitor"
	$(call verilate,dahlgren_ec_tb,$(POWER_OUT)/monitor/obj,$(POWER_SIM_FILES))
	@read -r _ commit _ period < $<; \
	  echo "power monitor: running test=workload at +period_ns=$$period"; \
	  { echo "MONITOR $$(cat $<)"; \
	    $(POWER_OUT)/monitor/obj/Vdahlgren_ec_tb +verilator+seed+1 +test=workload +period_ns=$$period; } > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	@grep -q '^BENCH PASS' $@.new || { tail -20 $@.new; echo "power monitor: the workload did not pass"; exit 1; }
	@mv $@.new $@
	@echo "power monitor: $$(grep -c '^POWER ' $@) counts in $@"
power-monitor: $(POWER_OUT)/monitor/run.log
.PHONY: power-monitor

# Write the run record of one release at the grade
power-record: $(POWER_OUT)/monitor/run.log
	python3 scripts/power_table.py --release $(RELEASE) $(if $(GRADE_SUFFIX),--grade $(GRADE)) \
	  --runs $(POWER_RUNS) --commit '$(POWER_COMMIT)' --target '$(POWER_TARGET)' --monitor $< \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE) --before-runs $(POWER_BEFORE_RUNS) \
	    --before-commit '$(POWER_BEFORE_COMMIT)' --before-target '$(POWER_BEFORE_TARGET)' \
	    $(if $(POWER_BEFORE_RELEASE),--before-release $(POWER_BEFORE_RELEASE))) \
	  --out $(POWER_RECORD) $(POWER_BUILD)
.PHONY: power-record

# Compare the build with itself, which must show no change in any row
power-compare-self:
	@mkdir -p $(POWER_OUT)/self
	python3 scripts/power_table.py --release $(RELEASE) --runs $(POWER_RUNS) \
	  --commit '$(POWER_COMMIT)' --target '$(POWER_TARGET)' --expect-same \
	  --before $(POWER_BUILD) --before-commit '$(POWER_COMMIT)' --before-target '$(POWER_TARGET)' \
	  --out $(POWER_OUT)/self/record.rst $(POWER_BUILD)
	@echo "power compare: the build equals itself in every row"
.PHONY: power-compare-self

# Show that the table refuses a truncated instance list
# The copy links every file of the build but the power folders, and cuts the channel's
# instance list to nine tenths.
POWER_BAD := $(POWER_OUT)/bad
power-record-bad-input:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/signoff
	@for item in $(abspath $(POWER_BUILD))/*; do \
	  [ "$$(basename $$item)" = signoff ] || ln -s $$item $(POWER_BAD)/; \
	done
	@for run in $(POWER_RUNS); do \
	  mkdir -p $(POWER_BAD)/signoff/$$run/power; \
	  for item in $(abspath $(POWER_BUILD))/signoff/$$run/*; do \
	    [ "$$(basename $$item)" = power ] || ln -s $$item $(POWER_BAD)/signoff/$$run/; \
	  done; \
	  cp $(addprefix $(POWER_BUILD)/signoff/$$run/power/,clocks.log power.tcl instances.tsv) $(POWER_BAD)/signoff/$$run/power/; \
	done
	@list=$(POWER_BAD)/signoff/$(firstword $(POWER_RUNS))/power/instances.tsv; lines=$$(wc -l < $$list); \
	  head -n $$((lines * 9 / 10)) $(POWER_BUILD)/signoff/$(firstword $(POWER_RUNS))/power/instances.tsv > $$list
	@echo "power table on a channel instance list cut to nine tenths"
	@if python3 scripts/power_table.py --release bad --runs $(POWER_RUNS) \
	    --commit '$(POWER_COMMIT)' --target '$(POWER_TARGET)' \
	    --out $(POWER_BAD)/record.rst $(POWER_BAD) 2> $(POWER_BAD)/table.log; then \
	  echo "power table: FAIL, the truncated list was taken"; exit 1; fi
	@grep 'FAIL' $(POWER_BAD)/table.log
	@grep -q 'ec_channel: [0-9]* instances of final.v have no power row' $(POWER_BAD)/table.log \
	  || { echo "power table: FAIL, the run stopped for another reason (see $(POWER_BAD)/table.log)"; exit 1; }
	@echo "power table: the truncated list was refused, as it must be"
.PHONY: power-record-bad-input
