# Channel partition against the model, and its run on a faulty copy that must fail

CHANNEL_FAULT := $(BUILD)/unit/channel-fault

# Leave stage 1 of the MAC's step flags out of the reset, and expect the run with
# resets in the echo estimate to fail while the two plain runs pass. A stale
# flag then completes one more bin after the reset. Its write meets the SRAM
# clear on workspace port A, which an assertion reports, and every later
# estimate is written one bin off, which the comparison with the model reports.
unit-test-channel-fault:
	@rm -rf $(CHANNEL_FAULT) && mkdir -p $(CHANNEL_FAULT)/rtl
	@cp rtl/*.sv $(CHANNEL_FAULT)/rtl/
	@sed -i "s/^        flags\[d\] <= '0;/        if (d != 1) flags[d] <= '0;/" $(CHANNEL_FAULT)/rtl/ec_mac.sv
	@! cmp -s rtl/ec_mac.sv $(CHANNEL_FAULT)/rtl/ec_mac.sv || { echo "channel fault: no flag reset to remove in rtl/ec_mac.sv"; exit 1; }
	@echo "channel fault: stage 1 of the MAC flags without reset, in $(CHANNEL_FAULT)/rtl/ec_mac.sv"
	@if CHANNEL_RTL_DIR=$(CHANNEL_FAULT)/rtl BUILD_DIR=$(CHANNEL_FAULT)/run bash tests/unit/channel/run_channel.sh \
	    > $(CHANNEL_FAULT)/run.log 2>&1; then \
	  echo "channel fault: FAIL, the faulty copy passed the channel test"; exit 1; \
	fi
	@grep -E '^(== generating|check: (cancel|up|chain) |PASS|FAIL)|%Error' $(CHANNEL_FAULT)/run.log
	@test $$(grep -c '^PASS' $(CHANNEL_FAULT)/run.log) -eq 2 && grep -q '8 resets first' $(CHANNEL_FAULT)/run.log \
	  || { echo "channel fault: FAIL, the faulty copy did not fail in the run with resets, see $(CHANNEL_FAULT)/run.log"; exit 1; }
	@echo "channel fault: PASS, the faulty copy failed the run with resets in the echo estimate"

unit-test-faults: unit-test-channel-fault

.PHONY: unit-test-channel-fault

# Channel partition against the model, with the power checks on the schedule
unit-test-channel:
	@bash tests/unit/channel/run_channel.sh

.PHONY: unit-test-channel

# Channel partition with one stream ahead of the other, at both multiplier counts
unit-test-channel-offsets:
	@CHANNEL_VERILATOR="$(SIMULATOR) verilate" BUILD_DIR=$(BUILD)/unit/channel-offsets bash tests/unit/channel/run_offsets.sh

.PHONY: unit-test-channel-offsets

# Largest stream offsets that drop no sample, swept over frame phases; not in CI
unit-sweep-channel-offsets:
	@CHANNEL_VERILATOR="$(SIMULATOR) verilate" BUILD_DIR=$(BUILD)/unit/channel-sweep bash tests/unit/channel/sweep_offsets.sh

.PHONY: unit-sweep-channel-offsets

# Power checks on copies with an enable held open or closed, or the isolation
# removed. Each copy must fail with the message of the check that guards it.
ENABLE_FAULT := $(BUILD)/unit/channel-enable-fault

# Patch one copy of the RTL: name, file, sed expression, expected messages
define enable_fault
	@rm -rf $(ENABLE_FAULT)/$(1) && mkdir -p $(ENABLE_FAULT)/$(1)/rtl
	@cp rtl/*.sv $(ENABLE_FAULT)/$(1)/rtl/
	@sed -i $(3) $(ENABLE_FAULT)/$(1)/rtl/$(2)
	@! cmp -s rtl/$(2) $(ENABLE_FAULT)/$(1)/rtl/$(2) || { echo "enable fault $(1): nothing patched in rtl/$(2)"; exit 1; }
	@echo "enable fault $(1): running the patched copy"
	@if CHANNEL_RTL_DIR=$(ENABLE_FAULT)/$(1)/rtl BUILD_DIR=$(ENABLE_FAULT)/$(1)/run \
	    CHANNEL_PLUSARGS=+verilator+error+limit+1000000 bash tests/unit/channel/run_channel.sh \
	    > $(ENABLE_FAULT)/$(1)/run.log 2>&1; then \
	  echo "enable fault $(1): FAIL, the patched copy passed"; exit 1; \
	fi
	@for check in $(4); do \
	  grep -q "power checks: FAIL $$(echo $$check | tr '~' ' ')," $(ENABLE_FAULT)/$(1)/run.log \
	    || { echo "enable fault $(1): FAIL, no violation of '$$check' in $(ENABLE_FAULT)/$(1)/run.log"; exit 1; }; \
	  echo "enable fault $(1): '$$check' fired"; \
	done
endef

# Patches of the copies
OPEN := 1'"'"'b1
CLOSED := 1'"'"'b0
FAULT_ISOLATION := 's/operand_valid ? odd_read_data/$(OPEN) ? odd_read_data/; s/!operand_valid ? 16/$(CLOSED) ? 16/'
FAULT_SELECT := 's/(mac_operand_valid ? mac_mul_/(mac_busy ? mac_mul_/'
FAULT_SRAM := 's/\.\(a_enable\|b_enable\|enable\)\( *\)(\(coef_even_enable\|coef_odd_enable\|spectrum_enable\|work_a_enable\|work_b_enable\))/.\1\2($(OPEN))/'
FAULT_UPDATE_OPEN := 's/enable      (\(issue_delay\[[123]\]\|start | active | ~reset_n\))/enable      ($(OPEN))/'
FAULT_GRADIENT_CLOSED := 's/enable      (issue_delay\[1\])/enable      ($(CLOSED))/'
FAULT_STEP_CLOSED := 's/enable      (issue_delay\[2\])/enable      ($(CLOSED))/'
FAULT_WEIGHT_CLOSED := 's/enable      (issue_delay\[3\])/enable      ($(CLOSED))/'
FAULT_SEQUENCE_CLOSED := 's/enable      (start | active | ~reset_n)/enable      (~reset_n)/'
FAULT_TOKEN_OPEN := 's/enable      (busy | ~reset_n)/enable      ($(OPEN))/'
FAULT_TOKEN_CLOSED := 's/enable      (busy | ~reset_n)/enable      (~reset_n)/'
FAULT_ESTIMATE_OPEN := 's/enable      (pair_issued)/enable      ($(OPEN))/'
FAULT_ESTIMATE_CLOSED := 's/enable      (pair_issued)/enable      ($(CLOSED))/'

unit-test-channel-enable-fault:
	$(call enable_fault,isolation,ec_mac.sv,$(FAULT_ISOLATION),multiplier~1~inputs)
	$(call enable_fault,select,ec_channel.sv,$(FAULT_SELECT),multiplier~0~inputs)
	$(call enable_fault,sram,ec_channel.sv,$(FAULT_SRAM),sram~u_coef_even sram~u_coef_odd sram~u_spectrum sram~u_work~port~A sram~u_work~port~B)
	$(call enable_fault,update-open,ec_update.sv,$(FAULT_UPDATE_OPEN),gate~u_update.u_gradient_gate~open gate~u_update.u_step_gate~open gate~u_update.u_weight_gate~open gate~u_update.u_sequence_gate~open)
	$(call enable_fault,gradient-closed,ec_update.sv,$(FAULT_GRADIENT_CLOSED),gate~u_update.u_gradient_gate)
	$(call enable_fault,step-closed,ec_update.sv,$(FAULT_STEP_CLOSED),gate~u_update.u_step_gate)
	$(call enable_fault,weight-closed,ec_update.sv,$(FAULT_WEIGHT_CLOSED),gate~u_update.u_weight_gate)
	$(call enable_fault,sequence-closed,ec_update.sv,$(FAULT_SEQUENCE_CLOSED),gate~u_update.u_sequence_gate)
	$(call enable_fault,token-open,ec_transform.sv,$(FAULT_TOKEN_OPEN),gate~u_transform.u_token_gate~open)
	$(call enable_fault,token-closed,ec_transform.sv,$(FAULT_TOKEN_CLOSED),gate~u_transform.u_token_gate)
	$(call enable_fault,estimate-open,ec_error.sv,$(FAULT_ESTIMATE_OPEN),gate~u_error.u_estimate_gate~open)
	$(call enable_fault,estimate-closed,ec_error.sv,$(FAULT_ESTIMATE_CLOSED),gate~u_error.u_estimate_gate)
	@echo "enable faults: PASS, every patched copy failed with the expected checks"

unit-test-faults: unit-test-channel-enable-fault

.PHONY: unit-test-channel-enable-fault
