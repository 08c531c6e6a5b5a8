# Tool commands

SYNTH := gatesyn
PNR := laypnr

# Report the versions for the build record
tool-versions:
	@$(SYNTH) --version | head -1
	@$(PNR) -version 2>&1 | head -1
	@poppy --version 2>&1 | head -1
	@eqcheck --version 2>&1 | head -1
.PHONY: tool-versions

# Synthesize: output folder, top, RTL, SDC, parameters, black boxes, macro masters
define synthesize
	@mkdir -p $(1)
	@echo "synthesis of $(2) into $(1)"
	@LEVEL=$(2) OUT_DIR=$(1) TOP=$(2) RTL="$(3)" SDC=$(4) PARAMETERS="$(5)" BLACKBOXES="$(6)" \
	THREADS=$(THREADS) EFFORT=medium SDC_HELPER_DIR=$(SIGNOFF_DIR) \
	STDCELL_LIB=$(call kit_view,lib,sg13g2_stdcell_slow_1p08V_125C.lib) \
	TECH_LEF=$(call kit_view,lef,sg13g2_tech.lef) \
	STDCELL_LEF=$(call kit_view,lef,sg13g2_stdcell.lef) \
	MACRO_LIBS="$(foreach m,$(7),$(call kit_view,lib,$(m)_slow_1p08V_125C.lib))" \
	MACRO_LEFS="$(foreach m,$(7),$(call kit_view,lef,$(m).lef))" \
	DONT_USE="sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*" \
	$(SYNTH) --run-record $(1)/synth.run.json tools/synth.tcl 2>&1 | tee $(1)/synth.log
endef

# Run one layout stage: level, stage, corner (slow if empty)
define layout
	@mkdir -p $(BUILD)/$(1)
	@echo "layout stage $(2) of $(1) $(3)"
	@CORNER=$(or $(3),slow) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) $(PNR) -exit flow/$(1)/$(2).tcl 2>&1 \
	  | tee $(BUILD)/$(1)/$(2)$(if $(3),_$(3)).log
endef

# Run a check script on a saved stage: level, script, database, words
define layout_check
	@echo "check $(2) on $(3)"
	@BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) LEVEL=$(1) DATABASE=$(3) $(PNR) -exit $(2) $(4) 2>&1 | tee $(BUILD)/$(1)/$(notdir $(basename $(2))).log
endef

# Simulation and equivalence
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Simulate in four states: top module, build folder, files
define simulate
	@mkdir -p $(2)
	$(SIMULATOR) sim +notimingchecks --top $(1) --seed 1 --cache $(2)/cache $(3) 2>&1 | tee $(2)/simulation.log
endef

# Build a two-state simulation from Verilator's options: top module, build folder, files
define verilate
	@mkdir -p $(2)
	@$(SIMULATOR) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -j $(THREADS) --top-module $(1) --Mdir $(2) $(3) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# Synthesize as synthesize does, writing the stages that guide the equivalence proof
define synthesize_stages
	$(subst tools/synth.tcl,tools/stages.tcl,$(call synthesize,$(1),$(2),$(3),$(4),$(5),$(6),$(7)))
endef

# Prove a netlist equal to its RTL: proof folder, top, RTL, netlist, macro masters, stages, inputs held at 0,
# outputs left out, black boxes, wall budget in seconds
# The checker refuses a path through a link and inputs in its own folder, so it runs in
# the real folder with its inputs one folder below.
define prove_equal
	@rm -rf $(1)/inputs && mkdir -p $(1)/inputs
	@echo "equivalence of $(4) with the RTL of $(2)"
	@$(SYNTH) ref --top $(2) $(foreach lib,$(call equivalence_libs,$(5)),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) \
	  $(foreach box,$(9),--blackbox $(box)) --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(3) > $(1)/reference.log 2>&1 || { cat $(1)/reference.log; exit 1; }
	@cp $(4) $(1)/inputs/netlist.v
	@cp -r $(6) $(1)/inputs/stages
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	   echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	   echo "verilog_design1_top: $(2)"; \
	   echo "verilog_design2_top: $(2)"; \
	   echo "liberty_files: [$$(printf "'%s', " $(call equivalence_libs,$(5)) | sed 's/, $$//')]"; \
	   echo "mode: replace"; \
	   echo "coarse_cells: true"; \
	   echo "golden_x: dont_care"; \
	   echo "clock: [clk]"; \
	   echo "constants: {$$(printf '%s: 0, ' $(7) | sed 's/, $$//')}"; \
	   echo "hints: [inputs/stages]"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(10)"; \
	   echo "report_json: inputs/report.json"; \
	 } > $(1)/job.yaml
	@cd "$$(realpath $(1))"; status=0; start=$$(date +%s); \
	  $(EQUIVALENCE) --config job.yaml > proof.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -i 'verdict' proof.log | sed 's/.*\[eqcheck\] //' || tail -5 proof.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "equivalence: FAIL after $$seconds s, $(call equivalence_exit,$$status) (exit $$status, see $(1)/proof.log)" | tee -a proof.log; \
	    exit 1; \
	  fi; \
	  echo "equivalence: PASS after $$seconds s of a budget of $(10) s" | tee -a proof.log
endef

# Name the checker's exit status: status
# Only 0 passes; 2 is also the end of a proof that ran out of its budget.
equivalence_exit = $$(case $(1) in \
  1) echo "the netlist differs from the RTL";; \
  2) echo "no answer, the proof is undecided or ran out of its budget";; \
  3) echo "the netlist was refused";; \
  4) echo "the job, a library or the reference was refused";; \
  5) echo "the checker could not run";; \
  *) echo "the checker did not finish";; esac)

# The slow Liberty views of the cells and of the macros, for the proof
equivalence_libs = $(call kit_view,lib,sg13g2_stdcell_slow_1p08V_125C.lib) $(foreach m,$(1),$(call kit_view,lib,$(m)_slow_1p08V_125C.lib))

# Area report
# Synthesize as synthesize does with every module kept, for the per-module figures only:
# output folder, top, RTL, SDC, parameters, black boxes, macro masters
define synthesize_hierarchy
	$(subst @LEVEL=,@HIERARCHY=keep LEVEL=,$(call synthesize,$(1),$(2),$(3),$(4),$(5),$(6),$(7)))
endef
