# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C

# Layouts and abstracts to hand off, and the sign-off runs that judged them
# A saved copy of a signed-off build, in the same folders, can stand in for the build
# while the build is being changed: make handoff HANDOFF_FROM=COPY HANDOFF_JUDGED=...
# SIGNOFF_OUT=COPY/signoff
HANDOFF_FROM ?= $(BUILD)
HANDOFF_JUDGED ?= $(HANDOFF_FROM)
HANDOFF_CHANNEL_RUN ?= $(CHANNEL_CONFIG)
HANDOFF_TOP_RUN ?= $(TOP_CONFIG)

handoff_about_ec_channel := the channel partition that the top places four times
handoff_about_dahlgren_ec := the echo canceller top with its four channel partitions
handoff_srams_ec_channel := $(CHANNEL_SRAMS)
handoff_srams_dahlgren_ec := $(TOP_SRAMS)
handoff_blocks_ec_channel =
handoff_blocks_dahlgren_ec = $(HANDOFF)/ec_channel/ec_channel_func_$(1).lib

# Files of the layout that sign-off judged, as its report names them
handoff_judged_ec_channel := ec_channel/final.def ec_channel/final.gds
handoff_judged_dahlgren_ec := dahlgren_ec/final.def dahlgren_ec/final.gds ec_channel/final.gds \
  ec_channel/abstract/ec_channel.lef $(foreach corner,$(HANDOFF_CORNERS),ec_channel/views/ec_channel_func_$(corner).lib)

# Copy a view into the hand-off
define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# Load one SDC alone in the timer: level, mode, corner, SDC, SPEF, result
handoff_load = LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$(4) SPEF=$(5) RESULT=$(6) NETLIST=$(HANDOFF)/$(1)/$(1).v \
  SRAMS="$(handoff_srams_$(1))" BLOCK_LIBS="$(call handoff_blocks_$(1),$(3))" THREADS=$(THREADS) \
  $(PNR) -exit scripts/handoff_load.tcl

# Trace the scan chains of a level: level, DEF, further settings
define handoff_scan
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@LEVEL=$(1) DEF=$(2) SRAMS="$(handoff_srams_$(1))" OUTPUT=$@ $(3) \
	  $(PNR) -exit scripts/handoff_scan.tcl > $(HANDOFF_WORK)/$(1).scan.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).scan.log; exit 1; }
	@grep '^handoff scan' $(HANDOFF_WORK)/$(1).scan.log
endef

# Copies, sign-off's parasitics and the README of a level
define handoff_level
handoff_files_$(1) := $(foreach kind,gds lef v,$(HANDOFF)/$(1)/$(1).$(kind)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).lib)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc) $(HANDOFF)/$(1)/reports/scan_chains.txt
handoff_loads_$(1) := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/load/$(1).$(mode).$(corner).result))

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_FROM)/$(1)/final.gds
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_FROM)/$(1)/final.v
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_FROM)/$(1)/abstract/$(1).lef
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_FROM)/$(1)/views/$(1)_%.lib
	$$(handoff_copy)

# Check that sign-off judged this layout, since its parasitics are of that layout
$(HANDOFF_WORK)/$(1).signoff.json: $(SIGNOFF_OUT)/$(run_$(1))/report.json $(addprefix $(HANDOFF_FROM)/,$(handoff_judged_$(1))) scripts/handoff_signoff.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_signoff.py $$< $$@.new $(foreach file,$(handoff_judged_$(1)),$(HANDOFF_JUDGED)/$(file)=$(HANDOFF_FROM)/$(file)) 2>&1 || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

$(HANDOFF)/$(1)/README.rst: $$(handoff_files_$(1)) $$(handoff_reports_$(1)) $$(handoff_loads_$(1)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1).$(mode).reference) $(HANDOFF_WORK)/$(1).signoff.json scripts/handoff_readme.py
	python3 scripts/handoff_readme.py --level $(1) --about "$(handoff_about_$(1))" --folder $(HANDOFF)/$(1) \
	  --work $(HANDOFF_WORK) --signoff $(HANDOFF_WORK)/$(1).signoff.json --modes $(HANDOFF_MODES) \
	  --corners $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(signoff_corner_$(corner))) \
	  --files $$(handoff_files_$(1)) $$(handoff_reports_$(1)) $$(if $$(handoff_flat_$(1)),--flat $$(handoff_flat_$(1)))
endef

# Sign-off's parasitics at one corner: level, corner
define handoff_parasitics
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(SIGNOFF_OUT)/$(run_$(1))/parasitics/$(signoff_corner_$(2)).spef $(HANDOFF_WORK)/$(1).signoff.json
	$$(handoff_copy)
endef

# Constraints of a mode with the reference pin resolved: level, mode
define handoff_constraints
$(HANDOFF_WORK)/$(1).$(2).sdc.stamp: FORCE constraints/$(1).$(2).sdc $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef $(call handoff_blocks_$(1),$(corner))) \
  scripts/handoff_sdc.tcl flow/lib/kit.tcl
	$$(stamp)
$(HANDOFF)/$(1)/$(1).$(2).sdc $(HANDOFF_WORK)/$(1).$(2).reference &: $(HANDOFF_WORK)/$(1).$(2).sdc.stamp
	@mkdir -p $(HANDOFF)/$(1)
	@echo "hand-off constraints of $(1) in $(2) mode"
	@LEVEL=$(1) MODE=$(2) SDC=constraints/$(1).$(2).sdc SDC_BUDGETS=$(SIGNOFF_DIR)/sdc.tcl \
	  NETLIST=$(HANDOFF)/$(1)/$(1).v SRAMS="$(handoff_srams_$(1))" THREADS=$(THREADS) \
	  SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF)/$(1)/$(1)_$(corner).spef)" \
	  BLOCK_VIEWS="$(foreach corner,$(HANDOFF_CORNERS),$(if $(call handoff_blocks_$(1),$(corner)),$(corner) $(call handoff_blocks_$(1),$(corner))))" \
	  REFERENCE=$(HANDOFF_WORK)/$(1).$(2).reference OUTPUT=$(HANDOFF)/$(1)/$(1).$(2).sdc \
	  $(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1).$(2).sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).$(2).sdc.log; exit 1; }
	@grep '^handoff sdc' $(HANDOFF_WORK)/$(1).$(2).sdc.log
endef

# Hand-off SDC loaded alone at one corner: level, mode, corner
define handoff_load_check
$(HANDOFF_WORK)/load/$(1).$(2).$(3).stamp: FORCE $(HANDOFF)/$(1)/$(1).$(2).sdc $(HANDOFF)/$(1)/$(1).v \
  $(HANDOFF)/$(1)/$(1)_$(3).spef $(call handoff_blocks_$(1),$(3)) scripts/handoff_load.tcl flow/lib/kit.tcl
	$$(stamp)
$(HANDOFF_WORK)/load/$(1).$(2).$(3).result: $(HANDOFF_WORK)/load/$(1).$(2).$(3).stamp
	@$(call handoff_load,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1).$(2).sdc,$(HANDOFF)/$(1)/$(1)_$(3).spef,$$@) \
	  > $(HANDOFF_WORK)/load/$(1).$(2).$(3).log 2>&1 \
	  || { grep '^handoff load' $(HANDOFF_WORK)/load/$(1).$(2).$(3).log || tail -20 $(HANDOFF_WORK)/load/$(1).$(2).$(3).log; exit 1; }
	@grep -E '^handoff load .*WNS' $(HANDOFF_WORK)/load/$(1).$(2).$(3).log
endef

# Clock, flat timing and scan reports of the top
handoff_flat_names := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(mode)_$(corner)))
handoff_flat_dahlgren_ec := $(foreach name,$(handoff_flat_names),$(HANDOFF_WORK)/flat/$(name).result)
handoff_reports_dahlgren_ec := $(foreach corner,slow fast,$(HANDOFF)/dahlgren_ec/reports/htree_$(corner).rpt) \
  $(foreach name,$(handoff_flat_names),$(HANDOFF)/dahlgren_ec/reports/flat_$(name).rpt) $(HANDOFF)/dahlgren_ec/reports/flat_timing.txt

$(foreach level,ec_channel dahlgren_ec,$(eval $(call handoff_level,$(level))))
$(foreach level,ec_channel dahlgren_ec,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(level),$(corner)))))
$(foreach level,ec_channel dahlgren_ec,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))
$(foreach level,ec_channel dahlgren_ec,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_load_check,$(level),$(mode),$(corner))))))

# Tap arrivals of the H-tree, from a link to the database so that the extraction lands here
$(HANDOFF)/dahlgren_ec/reports/htree_%.rpt: $(HANDOFF_FROM)/dahlgren_ec/final.odb $(HANDOFF_FROM)/ec_channel/abstract/ec_channel_%.lib \
  scripts/htree_report.tcl scripts/clock_arrivals.tcl flow/dahlgren_ec/setup.tcl $(FLOW_LIB)
	@mkdir -p $(@D) $(HANDOFF_WORK)/htree
	@ln -sf $(abspath $<) $(HANDOFF_WORK)/htree/final.odb
	@echo "H-tree tap arrivals at the $* corner"
	@CORNER=$* BUILD_DIR=$(HANDOFF_FROM)/dahlgren_ec THREADS=$(THREADS) DATABASE=$(HANDOFF_WORK)/htree/final.odb \
	  $(PNR) -exit scripts/htree_report.tcl > $(HANDOFF_WORK)/htree/htree_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/htree/htree_$*.log; exit 1; }
	@grep -E '^htree: (early|late|PASS)' $(HANDOFF_WORK)/htree/htree_$*.log
	@cp $(HANDOFF_WORK)/htree/htree_$*.log $@

# Flat timing of both levels as the own check runs it, with its reports kept here
$(HANDOFF_WORK)/flat.stamp: FORCE checks/flat_timing.tcl checks/flat_design.tcl flow/lib/kit.tcl \
  $(foreach mode,$(HANDOFF_MODES),constraints/dahlgren_ec.$(mode).sdc) $(TIMED_CHANNEL_NETLIST) $(TIMED_TOP_NETLIST) \
  $(foreach level,ec_channel dahlgren_ec,$(call spef,$(level),slow) $(call spef,$(level),fast) $(HANDOFF_WORK)/$(level).signoff.json)
	$(stamp)
$(foreach name,$(handoff_flat_names),$(HANDOFF_WORK)/flat/$(name).rpt $(HANDOFF_WORK)/flat/$(name).result) &: $(HANDOFF_WORK)/flat.stamp
	@mkdir -p $(HANDOFF_WORK)/flat
	@failed=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(call flat_run,checks/flat_timing.tcl,$(corner),$(mode),$(HANDOFF_WORK)/flat,$(mode)_$(corner)))) \
	exit $$failed
$(HANDOFF)/dahlgren_ec/reports/flat_%.rpt: $(HANDOFF_WORK)/flat/%.rpt
	$(handoff_copy)
$(HANDOFF)/dahlgren_ec/reports/flat_timing.txt: $(handoff_flat_dahlgren_ec)
	@mkdir -p $(@D)
	@{ printf '%-6s %-6s %9s %9s %9s\n' mode corner setup_ns tns_ns hold_ns; \
	   cat $^ | while read -r mode corner setup tns hold; do printf '%-6s %-6s %9s %9s %9s\n' $$mode $$corner $$setup $$tns $$hold; done; } > $@

# Scan chains, the channel's first since the top's pass through them
$(HANDOFF)/ec_channel/reports/scan_chains.txt: $(HANDOFF_FROM)/ec_channel/final.def scripts/handoff_scan.tcl flow/lib/kit.tcl
	$(call handoff_scan,ec_channel,$<)
$(HANDOFF)/dahlgren_ec/reports/scan_chains.txt: $(HANDOFF_FROM)/dahlgren_ec/final.def $(HANDOFF)/ec_channel/ec_channel.lef \
  $(HANDOFF)/ec_channel/reports/scan_chains.txt scripts/handoff_scan.tcl flow/lib/kit.tcl
	$(call handoff_scan,dahlgren_ec,$<,BLOCK_LEFS=$(HANDOFF)/ec_channel/ec_channel.lef BLOCK_CHAINS="ec_channel $(HANDOFF)/ec_channel/reports/scan_chains.txt")

# The views read the sign-off runs of the release's configurations
handoff:
	$(MAKE) --no-print-directory handoff-views CHANNEL_RUN=$(HANDOFF_CHANNEL_RUN) TOP_RUN=$(HANDOFF_TOP_RUN)
handoff-views: $(HANDOFF)/ec_channel/README.rst $(HANDOFF)/dahlgren_ec/README.rst
	@echo "hand-off views in $(HANDOFF)"
.PHONY: handoff handoff-views

# Show that the load check fails on a misspelled port and on a missing SPEF
# Each damaged input must fail the check, so this target fails only if one passes.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault
handoff-load-check-fault: $(HANDOFF)/ec_channel/ec_channel.func.sdc $(HANDOFF)/ec_channel/ec_channel.v $(HANDOFF)/ec_channel/ec_channel_slow.spef
	@mkdir -p $(HANDOFF_FAULT)
	@sed 's/{rst_n /{rst_nx /' $< > $(HANDOFF_FAULT)/misspelled.sdc
	@! cmp -s $< $(HANDOFF_FAULT)/misspelled.sdc || { echo "handoff fault: no rst_n to misspell in $<"; exit 1; }
	@rm -f $(HANDOFF_FAULT)/missing.spef
	@passed=0; \
	for fault in misspelled missing; do \
	  sdc=$<; spef=$(HANDOFF)/ec_channel/ec_channel_slow.spef; \
	  if [ $$fault = misspelled ]; then sdc=$(HANDOFF_FAULT)/misspelled.sdc; else spef=$(HANDOFF_FAULT)/missing.spef; fi; \
	  echo "handoff fault: $$fault input, SDC $$sdc, SPEF $$spef"; \
	  status=0; \
	  $(call handoff_load,ec_channel,func,slow,$$sdc,$$spef,$(HANDOFF_FAULT)/$$fault.result) > $(HANDOFF_FAULT)/$$fault.log 2>&1 || status=$$?; \
	  grep "^handoff load" $(HANDOFF_FAULT)/$$fault.log || true; \
	  if [ $$status -eq 0 ]; then \
	    echo "handoff fault: the $$fault input passed the load check"; passed=1; \
	  else \
	    echo "handoff fault: the $$fault input failed the load check with exit $$status, as it must"; \
	  fi; \
	done; \
	exit $$passed
.PHONY: handoff-load-check-fault
