# Error unit against the model at the overrange boundaries
# ERROR_RTL takes another ec_error for a run that must fail.

ERROR_UNIT ?= $(BUILD)/unit/error
ERROR_RTL ?= rtl/ec_error.sv

unit-test-error:
	@mkdir -p $(ERROR_UNIT)
	@echo "== vectors from the model"
	python3 tests/unit/error/gen_vectors.py --out $(ERROR_UNIT)/vectors.hex > $(ERROR_UNIT)/vectors.log
	@tail -1 $(ERROR_UNIT)/vectors.log
	@echo "== build with $(ERROR_RTL)"
	$(call verilate,tb_error,$(ERROR_UNIT)/obj,tests/unit/error/tb_error.sv $(ERROR_RTL) rtl/ec_clock_gate.sv tb/cells/sg13g2_slgcp_1.sv)
	@echo "== run"
	$(ERROR_UNIT)/obj/Vtb_error +vectors=$(ERROR_UNIT)/vectors.hex 2>&1 | tee $(ERROR_UNIT)/run.log
	@grep -q '^PASS' $(ERROR_UNIT)/run.log

# Move the flag's set input from bit 14 of the magnitude to bit 13, and expect the test to fail
unit-test-error-fault:
	@mkdir -p $(BUILD)/unit/error-fault
	sed 's/magnitude\[14\]/magnitude[13]/' rtl/ec_error.sv > $(BUILD)/unit/error-fault/ec_error.sv
	@! cmp -s rtl/ec_error.sv $(BUILD)/unit/error-fault/ec_error.sv || { echo "FAIL: no bit 14 to move in rtl/ec_error.sv"; exit 1; }
	@if $(MAKE) --no-print-directory unit-test-error ERROR_RTL=$(BUILD)/unit/error-fault/ec_error.sv \
	    ERROR_UNIT=$(BUILD)/unit/error-fault/run; then \
	  echo "FAIL: the error unit test passed with the flag on bit 13"; exit 1; fi
	@echo "PASS: the error unit test failed with the flag on bit 13"

.PHONY: unit-test-error unit-test-error-fault
