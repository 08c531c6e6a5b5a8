# Top units: power checks on faulty copies

TOP_TESTS := tests/unit/top
TOP_OUT ?= $(BUILD)/unit/top

# Show every clock gate check and the bank enable check failing on a copy of the RTL
# with the enable held open, and the ungated-copy checks failing with it held shut
unit-test-top-enable-fault:
	BUILD_DIR=$(TOP_OUT) PDK_ROOT=$(PDK_ROOT) bash $(TOP_TESTS)/run_enable_faults.sh

unit-test-faults: unit-test-top-enable-fault

.PHONY: unit-test-top-enable-fault
