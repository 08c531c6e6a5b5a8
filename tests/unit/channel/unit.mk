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
