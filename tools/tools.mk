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
