# Constraint engine multiplier and datapath

ENGINE_TESTS := tests/unit/engine
ENGINE_RTL ?= rtl
ENGINE_OUT ?= $(BUILD)/unit/engine
ENGINE_SEED ?= 1
ENGINE_GATE := tb/cells/sg13g2_slgcp_1.sv $(ENGINE_RTL)/ec_clock_gate.sv
ENGINE_MULTIPLIER_FILES = $(ENGINE_GATE) $(ENGINE_RTL)/ec_engine_multiplier.sv $(ENGINE_TESTS)/tb_engine_multiplier.sv
ENGINE_DATAPATH_FILES = $(ENGINE_GATE) $(ENGINE_RTL)/ec_engine_twiddle_rom.sv $(ENGINE_RTL)/ec_engine_multiplier.sv \
  $(ENGINE_RTL)/ec_engine_datapath.sv $(ENGINE_TESTS)/tb_engine_datapath.sv

# Multiplier against the four-product formula, corners and random operands with gaps
unit-test-engine-multiplier:
	@echo "engine multiplier: RTL from $(ENGINE_RTL)"
	$(call verilate,tb_engine_multiplier,$(ENGINE_OUT)/multiplier,$(ENGINE_MULTIPLIER_FILES))
	@$(ENGINE_OUT)/multiplier/Vtb_engine_multiplier +seed=$(ENGINE_SEED) | tee $(ENGINE_OUT)/multiplier/run.log
	@grep -q '^PASS' $(ENGINE_OUT)/multiplier/run.log

# Datapath driven as the sequencer drives it, against the model's transform steps
unit-test-engine-datapath:
	@echo "engine datapath: RTL from $(ENGINE_RTL)"
	@python3 $(ENGINE_TESTS)/gen_datapath_vectors.py $(ENGINE_OUT)/datapath/vectors --seed $(ENGINE_SEED)
	$(call verilate,tb_engine_datapath,$(ENGINE_OUT)/datapath,$(ENGINE_DATAPATH_FILES))
	@$(ENGINE_OUT)/datapath/Vtb_engine_datapath +vectors=$(ENGINE_OUT)/datapath/vectors +seed=$(ENGINE_SEED) \
	  | tee $(ENGINE_OUT)/datapath/run.log
	@grep -q '^PASS' $(ENGINE_OUT)/datapath/run.log

unit-test-engine: unit-test-engine-multiplier unit-test-engine-datapath

# Show the tests failing on damaged copies of the RTL
# Two faults are in the datapath's pre-adders: the difference sum cut to 24 bits, so
# that it wraps, and the difference sum taken before saturation. Two more cut the
# twiddle sum to 16 bits and the multiplier's product of the sums to 40 bits. Each
# copy must fail a test, so this target fails only if one passes both tests.
ENGINE_FAULT := $(ENGINE_OUT)/fault
ENGINE_FAULTS := narrow unsaturated narrow_twiddle short_product
engine_fault_file_narrow := ec_engine_datapath.sv
engine_fault_edit_narrow := 's/logic signed \[24:0\] diff_sum;/logic signed [23:0] diff_sum;/'
engine_fault_file_unsaturated := ec_engine_datapath.sv
engine_fault_edit_unsaturated := 's/assign diff_sum = diff_re + diff_im;/assign diff_sum = (a_re - b_re) + (a_im - b_im);/'
engine_fault_file_narrow_twiddle := ec_engine_datapath.sv
engine_fault_edit_narrow_twiddle := 's/logic signed \[16:0\] twiddle_sum;/logic signed [15:0] twiddle_sum;/'
engine_fault_file_short_product := ec_engine_multiplier.sv
engine_fault_edit_short_product := 's/41\x27(data_sum \* twiddle_sum)/41\x27(40\x27(data_sum * twiddle_sum))/'

unit-test-engine-fault:
	@rm -rf $(ENGINE_FAULT)
	@passed=0; \
	$(foreach fault,$(ENGINE_FAULTS),$(call engine_fault,$(fault),$(engine_fault_file_$(fault)),$(engine_fault_edit_$(fault)))) \
	exit $$passed

# Run both tests on one damaged copy: fault, file, sed expression
define engine_fault
folder=$(ENGINE_FAULT)/$(1); \
mkdir -p $$folder/rtl; \
cp $(ENGINE_RTL)/ec_clock_gate.sv $(ENGINE_RTL)/ec_engine_twiddle_rom.sv $(ENGINE_RTL)/ec_engine_multiplier.sv \
  $(ENGINE_RTL)/ec_engine_datapath.sv $$folder/rtl/; \
sed $(3) $(ENGINE_RTL)/$(2) > $$folder/rtl/$(2); \
if cmp -s $(ENGINE_RTL)/$(2) $$folder/rtl/$(2); then \
  echo "engine fault: no place for the $(1) fault in $(ENGINE_RTL)/$(2)"; exit 1; \
fi; \
echo "engine fault: $(1), in $(2)"; \
{ diff $(ENGINE_RTL)/$(2) $$folder/rtl/$(2) || true; } | sed -n 's/^> */  /p'; \
caught=""; \
for test in multiplier datapath; do \
  $(MAKE) --no-print-directory unit-test-engine-$$test ENGINE_RTL=$$folder/rtl ENGINE_OUT=$$folder \
    > $$folder/$$test.log 2>&1 || true; \
  if grep -q '^FAIL' $$folder/$$test.log; then \
    caught="$${caught:+$$caught and }$$test"; \
    echo "  $$test test: $$(grep '^FAIL' $$folder/$$test.log)"; \
  elif grep -q '^PASS' $$folder/$$test.log; then \
    echo "  $$test test: $$(grep '^PASS' $$folder/$$test.log)"; \
  else \
    echo "  $$test test did not run, see $$folder/$$test.log"; exit 1; \
  fi; \
done; \
if [ -n "$$caught" ]; then \
  echo "engine fault: $(1) failed in $$caught, as it must"; \
else \
  echo "engine fault: $(1) passed both tests"; passed=1; \
fi;
endef

# Prove the datapath equal to release 1.4's, which had four real products
# The netlist and its stages come from this datapath alone, with the test enable held at 0.
# Release 1.4's datapath has no product_unused input, so the netlist's is taken off and
# tied to 0, which loads the multiplier's operands with every operation as 1.4 did.
ENGINE_EQUIV := $(BUILD)/equiv/ec_engine_datapath
ENGINE_SDC := $(ENGINE_TESTS)/engine_block.sdc
ENGINE_PROOF_RTL := rtl/ec_clock_gate.sv rtl/ec_engine_twiddle_rom.sv rtl/ec_engine_multiplier.sv rtl/ec_engine_datapath.sv
ENGINE_REFERENCE := rtl/ec_clock_gate.sv rtl/ec_engine_twiddle_rom.sv $(ENGINE_TESTS)/reference/ec_engine_datapath.sv
ENGINE_BUDGET := 600

ENGINE_NETLIST ?= $(ENGINE_EQUIV)/synth/tied.v
ENGINE_PROOF ?= $(ENGINE_EQUIV)

$(ENGINE_EQUIV)/synth/synth.v: $(ENGINE_PROOF_RTL) $(ENGINE_SDC) tools/synth.tcl tools/stages.tcl tools/tools.mk
	$(call synthesize_stages,$(ENGINE_EQUIV)/synth,ec_engine_datapath,$(ENGINE_PROOF_RTL),$(ENGINE_SDC),,,)

# Tie product_unused to 0 inside the netlist
$(ENGINE_EQUIV)/synth/tied.v: $(ENGINE_EQUIV)/synth/synth.v
	@sed -e 's/ product_unused,//' -e 's/^  input product_unused;/  wire product_unused;\n  assign product_unused = 1\x27b0;/' $< > $@
	@grep -q 'assign product_unused = 1.b0;' $@ && ! grep -q 'input product_unused' $@ \
	  || { echo "equivalence: no place to tie product_unused in $<"; rm -f $@; exit 1; }
	@echo "tied product_unused to 0 in $@"

equiv-engine: $(ENGINE_EQUIV)/synth/tied.v
	$(call prove_equal,$(ENGINE_PROOF),ec_engine_datapath,$(ENGINE_REFERENCE),$(ENGINE_NETLIST),,$(ENGINE_EQUIV)/synth/stages,scan_en,,,$(ENGINE_BUDGET))

# Show the datapath proof finding a difference in a netlist with result_p[0] inverted
# The damaged netlist must be found to differ, so this target fails when its proof
# passes or gives no answer.
ENGINE_EQUIV_FAULT := $(ENGINE_EQUIV)/fault
equiv-engine-fault: $(ENGINE_EQUIV)/synth/tied.v
	@mkdir -p $(ENGINE_EQUIV_FAULT)
	@sed -e 's/\.\([XY]\)(result_p\[0\])/.\1(damaged_result)/' -e 's/^\( *output result_valid;\)/\1\n  wire damaged_result;/' \
	  -e 's/^endmodule/  sg13g2_inv_1 damaged_inverter (.Y(result_p[0]), .A(damaged_result));\nendmodule/' $< > $(ENGINE_EQUIV_FAULT)/netlist.v
	@test $$(grep -c damaged_result $(ENGINE_EQUIV_FAULT)/netlist.v) -eq 3 || { echo "equivalence fault: no place for the fault in $<"; exit 1; }
	@$(MAKE) --no-print-directory equiv-engine ENGINE_NETLIST=$(ENGINE_EQUIV_FAULT)/netlist.v ENGINE_PROOF=$(ENGINE_EQUIV_FAULT)/proof \
	  2>&1 | tee $(ENGINE_EQUIV_FAULT)/proof.log || true
	@if grep -q 'differs from the RTL' $(ENGINE_EQUIV_FAULT)/proof.log; then \
	  echo "equivalence fault: the damaged netlist differs from release 1.4, as it must"; \
	else \
	  echo "equivalence fault: FAIL, the damaged netlist was not found to differ"; exit 1; \
	fi

# Prove the multiplier with its pre-adders equal to release 1.4's two product stages
PRODUCT_EQUIV := $(BUILD)/equiv/ec_engine_product
PRODUCT_PROOF_RTL := rtl/ec_clock_gate.sv rtl/ec_engine_multiplier.sv $(ENGINE_TESTS)/proof/ec_engine_product.sv
PRODUCT_REFERENCE := rtl/ec_clock_gate.sv $(ENGINE_TESTS)/reference/ec_engine_product.sv

$(PRODUCT_EQUIV)/synth/synth.v: $(PRODUCT_PROOF_RTL) $(ENGINE_SDC) tools/synth.tcl tools/stages.tcl tools/tools.mk
	$(call synthesize_stages,$(PRODUCT_EQUIV)/synth,ec_engine_product,$(PRODUCT_PROOF_RTL),$(ENGINE_SDC),,,)
equiv-engine-multiplier: $(PRODUCT_EQUIV)/synth/synth.v
	$(call prove_equal,$(PRODUCT_EQUIV),ec_engine_product,$(PRODUCT_REFERENCE),$<,,$(PRODUCT_EQUIV)/synth/stages,scan_en,,,$(ENGINE_BUDGET))

.PHONY: unit-test-engine unit-test-engine-multiplier unit-test-engine-datapath unit-test-engine-fault \
  equiv-engine equiv-engine-fault equiv-engine-multiplier
