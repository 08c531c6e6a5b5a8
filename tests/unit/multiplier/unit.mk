# Complex multiplier unit test

MULTIPLIER_UNIT := $(BUILD)/unit/multiplier
MULTIPLIER_CELLS := tb/cells/sg13g2_slgcp_1.sv rtl/ec_clock_gate.sv
MULTIPLIER_BENCH := tests/unit/multiplier/tb_multiplier.sv
MULTIPLIER_SOURCE ?= rtl/ec_complex_multiplier.sv
MULTIPLIER_RUN ?= $(MULTIPLIER_UNIT)/rtl
MULTIPLIER_SEED ?= 1

# Build the testbench on the multiplier source
$(MULTIPLIER_RUN)/Vtb_multiplier: $(MULTIPLIER_CELLS) $(MULTIPLIER_SOURCE) $(MULTIPLIER_BENCH)
	@echo "build of tb_multiplier on $(MULTIPLIER_SOURCE) in $(MULTIPLIER_RUN)"
	$(call verilate,tb_multiplier,$(MULTIPLIER_RUN),$^)

# Run it at latencies 2 and 3
unit-test-multiplier: $(MULTIPLIER_RUN)/Vtb_multiplier
	@start=$$(date +%s); status=0; \
	$< +seed=$(MULTIPLIER_SEED) 2>&1 | tee $(MULTIPLIER_RUN)/test.log || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(MULTIPLIER_RUN)/test.log; then \
	  echo "multiplier unit test: FAIL after $$seconds s (exit $$status, see $(MULTIPLIER_RUN)/test.log)"; \
	  exit 1; \
	fi; \
	echo "multiplier unit test: PASS in $$seconds s"
.PHONY: unit-test-multiplier

# Show the test failing on copies with a pre-adder one bit short
# The a-side sum is cut to 24 bits and the b-side sum to 16, so each wraps where the
# true sum needs its extra bit. Each copy must fail the test, so this target fails
# only if one passes.
MULTIPLIER_FAULT := $(MULTIPLIER_UNIT)/fault
unit-test-multiplier-fault:
	@rm -rf $(MULTIPLIER_FAULT)
	@mkdir -p $(MULTIPLIER_FAULT)/a_side $(MULTIPLIER_FAULT)/b_side
	@sed 's/logic signed \[24:0\] a_sum;/logic signed [23:0] a_sum;/' rtl/ec_complex_multiplier.sv > $(MULTIPLIER_FAULT)/a_side/ec_complex_multiplier.sv
	@sed 's/logic signed \[16:0\] b_sum;/logic signed [15:0] b_sum;/' rtl/ec_complex_multiplier.sv > $(MULTIPLIER_FAULT)/b_side/ec_complex_multiplier.sv
	@for fault in a_side b_side; do \
	  ! cmp -s rtl/ec_complex_multiplier.sv $(MULTIPLIER_FAULT)/$$fault/ec_complex_multiplier.sv \
	    || { echo "multiplier fault: no place for the $$fault fault in rtl/ec_complex_multiplier.sv"; exit 1; }; \
	done
	@passed=0; \
	for fault in a_side b_side; do \
	  echo "multiplier fault: $$fault, $(MULTIPLIER_FAULT)/$$fault/ec_complex_multiplier.sv"; \
	  diff rtl/ec_complex_multiplier.sv $(MULTIPLIER_FAULT)/$$fault/ec_complex_multiplier.sv | grep '^>' || true; \
	  if $(MAKE) --no-print-directory unit-test-multiplier MULTIPLIER_SOURCE=$(MULTIPLIER_FAULT)/$$fault/ec_complex_multiplier.sv \
	       MULTIPLIER_RUN=$(MULTIPLIER_FAULT)/$$fault/run > $(MULTIPLIER_FAULT)/$$fault/make.log 2>&1; then \
	    echo "multiplier fault: the $$fault copy passed the test"; passed=1; \
	  else \
	    grep -m 2 '^MISMATCH' $(MULTIPLIER_FAULT)/$$fault/make.log || true; \
	    grep -E '^(corners: .* checks|random: .* cycles|total|multiplier unit test)' $(MULTIPLIER_FAULT)/$$fault/make.log || true; \
	    grep -q '^total: .* [1-9][0-9]* mismatches' $(MULTIPLIER_FAULT)/$$fault/make.log \
	      || { echo "multiplier fault: the $$fault copy failed without a mismatch, see $(MULTIPLIER_FAULT)/$$fault/make.log"; passed=1; continue; }; \
	    echo "multiplier fault: the $$fault copy failed the test, as it must"; \
	  fi; \
	done; \
	exit $$passed
.PHONY: unit-test-multiplier-fault

# Prove the multiplier at latency 2 equal to its release 1.4 logic
# The reference computes four products and the new module three, so the first-stage
# registers have no counterparts, and the proof may end undecided.
MULTIPLIER_EQUIV := $(MULTIPLIER_UNIT)/equiv
MULTIPLIER_REFERENCE := rtl/ec_clock_gate.sv tests/unit/multiplier/reference/ec_complex_multiplier.sv
$(MULTIPLIER_EQUIV)/synth/synth.v: rtl/ec_clock_gate.sv rtl/ec_complex_multiplier.sv tests/unit/multiplier/ec_complex_multiplier.sdc \
  tools/synth.tcl tools/stages.tcl tools/tools.mk
	$(call synthesize_stages,$(MULTIPLIER_EQUIV)/synth,ec_complex_multiplier,rtl/ec_clock_gate.sv rtl/ec_complex_multiplier.sv,tests/unit/multiplier/ec_complex_multiplier.sdc,LATENCY=2,,)
equiv-multiplier: $(MULTIPLIER_EQUIV)/synth/synth.v
	$(call prove_equal,$(MULTIPLIER_EQUIV)/proof,ec_complex_multiplier,$(MULTIPLIER_REFERENCE),$(MULTIPLIER_EQUIV)/synth/synth.v,,$(MULTIPLIER_EQUIV)/synth/stages,scan_en,,,600)
.PHONY: equiv-multiplier
