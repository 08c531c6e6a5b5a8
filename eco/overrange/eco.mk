# Overrange flag, a metal-only change on release 1.2

OVERRANGE := $(BUILD)/overrange
OVERRANGE_SRC := $(OVERRANGE)/src
OVERRANGE_PATCHES := $(sort $(wildcard eco/overrange/*.patch))
OVERRANGE_LAYOUT := $(OVERRANGE)/layout
OVERRANGE_CHANNEL := $(OVERRANGE_LAYOUT)/ec_channel
OVERRANGE_TOP := $(OVERRANGE_LAYOUT)/dahlgren_ec
OVERRANGE_COPIED := $(sort $(wildcard rtl/*.sv tb/* model/*.py model/tests/*.py tests/cases/*/* tests/unit/*/*))

# Copy the sources and apply the change's patches to the copy
$(OVERRANGE_SRC)/.stamp: $(OVERRANGE_COPIED) $(OVERRANGE_PATCHES)
	@rm -rf $(OVERRANGE_SRC) && mkdir -p $(OVERRANGE_SRC)
	@cp -r rtl tb model tests $(OVERRANGE_SRC)/
	@rm -rf $(OVERRANGE_SRC)/model/__pycache__ $(OVERRANGE_SRC)/model/tests/__pycache__
	@for patch in $(OVERRANGE_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(OVERRANGE_SRC) < $$patch || exit 1; \
	done
	@touch $@
overrange-sources: $(OVERRANGE_SRC)/.stamp
.PHONY: overrange-sources

# Release 1.2 start point: placement and base-layer digests of both levels
OVERRANGE_DIGEST := eco/overrange/release-1-2.digest
OVERRANGE_DIGEST_SCRIPT := eco/overrange/release_digest.py
OVERRANGE_DIGEST_LEVELS := $(foreach level,ec_channel dahlgren_ec,--level $(level) $(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds)
# A copy of release 1.2's build, if given, lets a failing check name what moved
RELEASE_12_BUILD ?=
OVERRANGE_DIGEST_REFERENCE := $(foreach level,ec_channel dahlgren_ec,$(if $(wildcard $(RELEASE_12_BUILD)/$(level)/final.def),--reference $(level) $(RELEASE_12_BUILD)/$(level)/final.def $(RELEASE_12_BUILD)/$(level)/final.gds))
OVERRANGE_FAULT := $(OVERRANGE)/digest-fault

# These targets read the final files as they stand and never name them as prerequisites,
# because make would then walk the layout's stamp chain and could rebuild release 1.2.
overrange-digest-record:
	@mkdir -p $(OVERRANGE)/digest
	$(PYTHON_EXE) $(OVERRANGE_DIGEST_SCRIPT) record --record $(OVERRANGE_DIGEST) $(OVERRANGE_DIGEST_LEVELS) \
	  --log $(OVERRANGE)/digest/record.log

overrange-digest-check:
	@mkdir -p $(OVERRANGE)/digest
	$(PYTHON_EXE) $(OVERRANGE_DIGEST_SCRIPT) check --record $(OVERRANGE_DIGEST) $(OVERRANGE_DIGEST_LEVELS) \
	  $(OVERRANGE_DIGEST_REFERENCE) --log $(OVERRANGE)/digest/check.log

# Move one channel cell by one site (0.48 um) in a copy of the DEF, and expect the check
# to fail on it and name that cell
overrange-digest-fault:
	@rm -rf $(OVERRANGE_FAULT) && mkdir -p $(OVERRANGE_FAULT)
	@cp $(BUILD)/ec_channel/final.def $(OVERRANGE_FAULT)/original.def
	@awk -v site=0.48 -v moved=$(OVERRANGE_FAULT)/moved.txt ' \
	  /^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  /^COMPONENTS/ { inside = 1 } \
	  /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$1 == "-" && $$3 !~ /^sg13g2_(fill|decap)/ && / PLACED \( / { \
	    for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += site * units; break } \
	    print $$2 > moved; done = 1 } \
	  { print } \
	  END { if (!done) exit 1 }' $(OVERRANGE_FAULT)/original.def > $(OVERRANGE_FAULT)/final.def
	@echo "moved $$(cat $(OVERRANGE_FAULT)/moved.txt) by 0.48 um in $(OVERRANGE_FAULT)/final.def"
	@status=0; $(PYTHON_EXE) $(OVERRANGE_DIGEST_SCRIPT) check --record $(OVERRANGE_DIGEST) \
	  --level ec_channel $(OVERRANGE_FAULT)/final.def $(BUILD)/ec_channel/final.gds \
	  --reference ec_channel $(BUILD)/ec_channel/final.def $(BUILD)/ec_channel/final.gds \
	  --log $(OVERRANGE_FAULT)/check.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL: the check exited $$status on a moved cell, not 1"; exit 1; fi; \
	if ! grep -qF "changed  $$(cat $(OVERRANGE_FAULT)/moved.txt):" $(OVERRANGE_FAULT)/check.log; then \
	  echo "FAIL: the check did not name the moved cell"; exit 1; fi
	@echo "PASS: the check failed on the moved cell and named it"

.PHONY: overrange-digest-record overrange-digest-check overrange-digest-fault

# Own checks on the change, with results in a folder of their own
# The top's database does not change, so its DEF and netlist stay release 1.2's and only
# its merged GDS comes from the change. The CI proof is left out because it reads release
# 1.2's placed channel and could rebuild that placement, and the channel's own proof of the
# change stands in for it.
OVERRANGE_CHECKS := $(BUILD)/checks-overrange
OVERRANGE_TOP_RTL := $(addprefix $(OVERRANGE_SRC)/,$(TOP_RTL))
OVERRANGE_OWN_CHECKS := $(filter-out ci-equiv,$(OWN_CHECKS)) own-equiv-channel-overrange

own-checks-overrange: $(OVERRANGE_SRC)/.stamp
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OVERRANGE_OWN_CHECKS)" \
	  CHECKS=$(OVERRANGE_CHECKS) \
	  CHANNEL_NETLIST=$(OVERRANGE_CHANNEL)/final.v \
	  CHANNEL_DEF=$(OVERRANGE_CHANNEL)/final.def \
	  CHANNEL_SYNTH=$(OVERRANGE_CHANNEL)/synth.v \
	  CHANNEL_VIEWS=$(OVERRANGE_CHANNEL)/abstract \
	  VIEW_CHANNEL_DIR=$(OVERRANGE_CHANNEL)/views \
	  VIEW_TOP_DIR=$(OVERRANGE_TOP)/views \
	  CHANNEL_RUN=ec_channel-overrange \
	  TOP_NETLIST=$(BUILD)/dahlgren_ec/final.v \
	  TOP_DEF=$(BUILD)/dahlgren_ec/final.def \
	  TOP_GDS=$(OVERRANGE_TOP)/final.gds \
	  TOP_RUN=dahlgren_ec-overrange \
	  XSTATE_RTL="$(OVERRANGE_TOP_RTL)" \
	  TOP_PROOF_RTL="$(OVERRANGE_TOP_RTL)" \
	  TOP_PROOF=$(OVERRANGE_CHECKS)/equiv/dahlgren_ec \
	  USED_SPARES=$(OVERRANGE_CHANNEL)/used_spares.txt
.PHONY: own-checks-overrange

# Proof of the changed channel against the patched RTL
# Synthesis of the patched RTL writes the stages that guide the proof. The proof reads
# the routed netlist without its scan outputs and without the spares that the change
# left unused. The netlist and the proof folder are settings, so that the fault probe
# below proves a damaged copy against the same stages.
OVERRANGE_EQUIV := $(BUILD)/equiv/ec_channel-overrange
OVERRANGE_EQUIV_NETLIST ?= $(OVERRANGE_CHANNEL)/final.v
OVERRANGE_EQUIV_SPARES ?= $(OVERRANGE_CHANNEL)/used_spares.txt
OVERRANGE_EQUIV_PROOF ?= $(OVERRANGE_EQUIV)
OVERRANGE_EQUIV_BUDGET := 900
OVERRANGE_CHANNEL_RTL := $(addprefix $(OVERRANGE_SRC)/,$(CHANNEL_RTL))

$(OVERRANGE_EQUIV)/synth/synth.v: $(OVERRANGE_SRC)/.stamp constraints/ec_channel.func.sdc tools/synth.tcl tools/stages.tcl tools/tools.mk
	$(call synthesize_stages,$(OVERRANGE_EQUIV)/synth,ec_channel,$(OVERRANGE_CHANNEL_RTL),constraints/ec_channel.func.sdc,COMPLEX_MULTIPLIERS=$(COMPLEX_MULTIPLIERS),,$(CHANNEL_SRAMS))

own-equiv-channel-overrange: $(OVERRANGE_EQUIV)/synth/synth.v
	@for input in $(OVERRANGE_EQUIV_NETLIST) $(OVERRANGE_EQUIV_SPARES) $(OVERRANGE_CHANNEL_RTL); do \
	  test -f $$input || { echo "equivalence: FAIL, missing $$input"; exit 1; }; \
	done
	@mkdir -p $(OVERRANGE_EQUIV_PROOF)
	@tclsh checks/remove_ports.tcl $(OVERRANGE_EQUIV_NETLIST) $(OVERRANGE_EQUIV_PROOF)/netlist.v scan_out
	@tclsh checks/remove_spares.tcl $(OVERRANGE_EQUIV_PROOF)/netlist.v $(OVERRANGE_EQUIV_PROOF)/netlist.v $(OVERRANGE_EQUIV_SPARES)
	$(call prove_equal,$(OVERRANGE_EQUIV_PROOF),ec_channel,$(OVERRANGE_CHANNEL_RTL),$(OVERRANGE_EQUIV_PROOF)/netlist.v,$(CHANNEL_SRAMS),$(OVERRANGE_EQUIV)/synth/stages,scan_en test_mode,scan_out,,$(OVERRANGE_EQUIV_BUDGET))

# Show the proof failing when the flag's set input moves from bit 14 to bit 13
# The copy joins the one used spare input on u_error.magnitude[14] to bit 13 instead.
# The proof names no reset, so the checker may end a real difference with no answer
# rather than a counterexample. Both pass this target, while a proof that ran out of
# its budget or reached no verdict fails it.
OVERRANGE_EQUIV_FAULT := $(OVERRANGE_EQUIV)/fault
own-equiv-channel-overrange-fault: $(OVERRANGE_EQUIV)/synth/synth.v
	@for input in $(OVERRANGE_EQUIV_NETLIST) $(OVERRANGE_EQUIV_SPARES); do \
	  test -f $$input || { echo "equivalence fault: FAIL, missing $$input"; exit 1; }; \
	done
	@mkdir -p $(OVERRANGE_EQUIV_FAULT)
	@rm -f $(OVERRANGE_EQUIV_FAULT)/netlist.v $(OVERRANGE_EQUIV_FAULT)/proof/proof.log
	@tclsh checks/move_spare_input.tcl $(OVERRANGE_EQUIV_NETLIST) $(OVERRANGE_EQUIV_FAULT)/netlist.v $(OVERRANGE_EQUIV_SPARES) \
	  'u_error.magnitude[14]' 'u_error.magnitude[13]'
	@! cmp -s $(OVERRANGE_EQUIV_NETLIST) $(OVERRANGE_EQUIV_FAULT)/netlist.v || { echo "equivalence fault: FAIL, the copy equals the netlist"; exit 1; }
	@diff $(OVERRANGE_EQUIV_NETLIST) $(OVERRANGE_EQUIV_FAULT)/netlist.v | grep '^[<>]' || true
	@status=0; \
	$(MAKE) --no-print-directory own-equiv-channel-overrange OVERRANGE_EQUIV_NETLIST=$(OVERRANGE_EQUIV_FAULT)/netlist.v \
	  OVERRANGE_EQUIV_PROOF=$(OVERRANGE_EQUIV_FAULT)/proof || status=$$?; \
	if [ $$status -eq 0 ]; then echo "equivalence fault: FAIL, the moved input passed the proof"; exit 1; fi; \
	if grep -q '^equivalence: FAIL after .*, the netlist differs from the RTL' $(OVERRANGE_EQUIV_FAULT)/proof/proof.log; then \
	  echo "equivalence fault: PASS, the checker found the moved input"; \
	elif grep -q '^equivalence: FAIL after .*, no answer' $(OVERRANGE_EQUIV_FAULT)/proof/proof.log; then \
	  budget=0; tclsh tools/proof_budget.tcl $(OVERRANGE_EQUIV_FAULT)/proof || budget=$$?; \
	  if [ $$budget -ne 1 ]; then echo "equivalence fault: FAIL, the proof of the copy ran out of its budget or left no report"; exit 1; fi; \
	  echo "equivalence fault: PASS, the checker could not prove the copy equal, though it named no difference"; \
	else \
	  echo "equivalence fault: FAIL, the proof of the copy reached no verdict"; exit 1; \
	fi
.PHONY: own-equiv-channel-overrange own-equiv-channel-overrange-fault

# Function of the changed RTL, from the patched copy of the sources
signoff-function-overrange: $(OVERRANGE_SRC)/.stamp
	cd $(OVERRANGE_SRC) && python3 -m pytest -p no:cacheprovider -q model/tests && python3 model/gen_cases.py --check
	signoff run signoff/ec_channel-overrange.toml --only lock,design,bench,mutants --out $(BUILD)/signoff-function-overrange -j $(THREADS)
.PHONY: signoff-function-overrange

# Error unit against the model at the overrange boundaries; OVERRANGE_ERROR_RTL takes another
# ec_error for a run that must fail
OVERRANGE_UNIT ?= $(OVERRANGE)/unit/error
OVERRANGE_ERROR_RTL ?= $(OVERRANGE_SRC)/rtl/ec_error.sv

overrange-unit-test: $(OVERRANGE_SRC)/.stamp
	@mkdir -p $(OVERRANGE_UNIT)
	@echo "== vectors from the model"
	python3 $(OVERRANGE_SRC)/tests/unit/error/gen_vectors.py --out $(OVERRANGE_UNIT)/vectors.hex > $(OVERRANGE_UNIT)/vectors.log
	@tail -1 $(OVERRANGE_UNIT)/vectors.log
	@echo "== build with $(OVERRANGE_ERROR_RTL)"
	$(call verilate,tb_error,$(OVERRANGE_UNIT)/obj,$(OVERRANGE_SRC)/tests/unit/error/tb_error.sv $(OVERRANGE_ERROR_RTL) \
	  $(OVERRANGE_SRC)/rtl/ec_clock_gate.sv $(OVERRANGE_SRC)/tb/cells/sg13g2_slgcp_1.sv)
	@echo "== run"
	$(OVERRANGE_UNIT)/obj/Vtb_error +vectors=$(OVERRANGE_UNIT)/vectors.hex 2>&1 | tee $(OVERRANGE_UNIT)/run.log
	@grep -q '^PASS' $(OVERRANGE_UNIT)/run.log
.PHONY: overrange-unit-test

# Synthesis of the patched RTL, which sign-off compares the changed netlists with
OVERRANGE_CHANNEL_SYNTH_INPUTS := $(OVERRANGE_SRC)/.stamp constraints/ec_channel.func.sdc tools/synth.tcl tools/tools.mk
$(OVERRANGE_CHANNEL)/synth.v: $(OVERRANGE_CHANNEL_SYNTH_INPUTS)
	$(call synthesize,$(OVERRANGE_CHANNEL),ec_channel,$(OVERRANGE_CHANNEL_RTL),constraints/ec_channel.func.sdc,COMPLEX_MULTIPLIERS=$(COMPLEX_MULTIPLIERS),,$(CHANNEL_SRAMS))
$(OVERRANGE_TOP)/synth.v: $(OVERRANGE_SRC)/.stamp constraints/dahlgren_ec.func.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$(OVERRANGE_TOP),dahlgren_ec,$(OVERRANGE_TOP_RTL),constraints/dahlgren_ec.func.sdc,,ec_channel,$(TOP_SRAMS))
synth-overrange: $(OVERRANGE_CHANNEL)/synth.v $(OVERRANGE_TOP)/synth.v
.PHONY: synth-overrange

# Change of the routed channel: check the start, join the spares, route, finish
# The route runs in a session of its own, in which every other net is held as fixed
# shapes, and only the changed nets' wiring is spliced back into the edited DEF.
OVERRANGE_CHANGE_SCRIPTS := $(addprefix eco/overrange/,change.tcl route.tcl splice.py finish.tcl wire_diff.py release_digest.py release-1-2.digest)
OVERRANGE_FINAL := $(foreach kind,odb def v spef,$(OVERRANGE_CHANNEL)/final.$(kind))
OVERRANGE_START := $(foreach kind,odb def gds,$(BUILD)/ec_channel/final.$(kind)) $(BUILD)/dahlgren_ec/final.def $(BUILD)/dahlgren_ec/final.gds
overrange_step = START_DIR=$(BUILD)/ec_channel BUILD_DIR=$(OVERRANGE_CHANNEL) THREADS=$(THREADS) CORNER=slow \
  $(PNR) -exit eco/overrange/$(1).tcl > $(OVERRANGE_CHANNEL)/$(1).log 2>&1 \
  || { grep -E 'FAIL|Error' $(OVERRANGE_CHANNEL)/$(1).log; tail -3 $(OVERRANGE_CHANNEL)/$(1).log; exit 1; }; \
  grep -E '^overrange' $(OVERRANGE_CHANNEL)/$(1).log

$(OVERRANGE_CHANNEL)/change.stamp: FORCE $(OVERRANGE_START) $(OVERRANGE_CHANGE_SCRIPTS) flow/ec_channel/setup.tcl $(FLOW_LIB) $(CHANNEL_SDC) $(CHANNEL_SCENES) tools/tools.mk
	$(stamp)
$(OVERRANGE_FINAL) &: $(OVERRANGE_CHANNEL)/change.stamp
	@mkdir -p $(OVERRANGE_CHANNEL)
	@echo "== start: release 1.2's placement and base layers"
	@$(MAKE) --no-print-directory overrange-digest-check
	@echo "== edit"
	@$(call overrange_step,change)
	@echo "== route"
	@$(call overrange_step,route)
	@python3 eco/overrange/splice.py $(OVERRANGE_CHANNEL)/change_edit.def $(OVERRANGE_CHANNEL)/change_route.def \
	  $(OVERRANGE_CHANNEL)/touched_nets.txt $(OVERRANGE_CHANNEL)/change_spliced.def
	@echo "== finish"
	@$(call overrange_step,finish)
	@echo "== wires against release 1.2"
	@python3 eco/overrange/wire_diff.py $(BUILD)/ec_channel/final.def $(OVERRANGE_CHANNEL)/final.def \
	  --expect $(OVERRANGE_CHANNEL)/touched_nets.txt --report $(OVERRANGE_CHANNEL)/reports/wires.rpt | grep -v '^  \(added\|changed\)'
change-overrange: $(OVERRANGE_FINAL)
.PHONY: change-overrange

# Views, stream and picture of the changed channel, with release 1.2's view script
OVERRANGE_VIEWS := $(OVERRANGE_CHANNEL)/abstract/ec_channel.lef $(foreach corner,slow typ fast,$(OVERRANGE_CHANNEL)/abstract/ec_channel_$(corner).lib)
overrange_view = CORNER=$(1) BUILD_DIR=$(OVERRANGE_CHANNEL) THREADS=$(THREADS) $(PNR) -exit flow/ec_channel/abstract.tcl \
  > $(OVERRANGE_CHANNEL)/abstract_$(1).log 2>&1 || { tail -5 $(OVERRANGE_CHANNEL)/abstract_$(1).log; exit 1; }
$(OVERRANGE_VIEWS) &: $(OVERRANGE_FINAL) flow/ec_channel/abstract.tcl flow/ec_channel/setup.tcl $(FLOW_LIB) $(CHANNEL_SDC)
	@echo "views of the changed channel, one corner a session"
	@$(call overrange_view,slow)
	@$(call overrange_view,typ)
	@$(call overrange_view,fast)
$(OVERRANGE_CHANNEL)/final.gds: $(OVERRANGE_CHANNEL)/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py $(KIT_PLATFORM)/sg13g2.lyt $< $@ --lef $(CHANNEL_LEFS) --gds $(CHANNEL_GDS)

# The top's own database is release 1.2's; its stream takes the changed channel
OVERRANGE_TOP_LEFS := $(filter-out $(BUILD)/ec_channel/abstract/ec_channel.lef,$(TOP_LEFS)) $(OVERRANGE_CHANNEL)/abstract/ec_channel.lef
OVERRANGE_TOP_FINAL := $(foreach kind,odb def v spef,$(OVERRANGE_TOP)/final.$(kind))
$(OVERRANGE_TOP_FINAL) &: $(foreach kind,odb def v spef,$(BUILD)/dahlgren_ec/final.$(kind))
	@mkdir -p $(OVERRANGE_TOP)
	$(foreach kind,odb def v spef,cp $(BUILD)/dahlgren_ec/final.$(kind) $(OVERRANGE_TOP)/final.$(kind);)

# Abstract of the top for chip integration, on the changed channel's views
# The top's setup reads the partition views from the folder beside its own, which is
# the changed channel's here.
OVERRANGE_TOP_VIEWS := $(OVERRANGE_TOP)/abstract/dahlgren_ec.lef $(foreach corner,slow typ fast,$(OVERRANGE_TOP)/abstract/dahlgren_ec_$(corner).lib)
overrange_top_view = CORNER=$(1) BUILD_DIR=$(OVERRANGE_TOP) THREADS=$(THREADS) $(PNR) -exit flow/dahlgren_ec/abstract.tcl \
  > $(OVERRANGE_TOP)/abstract_$(1).log 2>&1 || { tail -5 $(OVERRANGE_TOP)/abstract_$(1).log; exit 1; }
$(OVERRANGE_TOP_VIEWS) &: $(OVERRANGE_TOP_FINAL) $(OVERRANGE_VIEWS) flow/dahlgren_ec/abstract.tcl flow/dahlgren_ec/setup.tcl $(FLOW_LIB) $(TOP_SDC)
	@echo "views of the top with the changed channel, one corner a session"
	@$(call overrange_top_view,slow)
	@$(call overrange_top_view,typ)
	@$(call overrange_top_view,fast)
abstract-overrange: $(OVERRANGE_TOP_VIEWS)
.PHONY: abstract-overrange
$(OVERRANGE_TOP)/final.gds: $(OVERRANGE_TOP)/final.def $(OVERRANGE_CHANNEL)/final.gds $(OVERRANGE_VIEWS) scripts/merge_gds.py
	python3 scripts/merge_gds.py $(KIT_PLATFORM)/sg13g2.lyt $< $@ --lef $(OVERRANGE_TOP_LEFS) --gds $(TOP_CELL_GDS) \
	  --blocks $(OVERRANGE_CHANNEL)/final.gds
gds-overrange: $(OVERRANGE_CHANNEL)/final.gds $(OVERRANGE_VIEWS) $(OVERRANGE_TOP)/final.gds
.PHONY: gds-overrange

# Sign-off and hand-off timing views of the changed design, as release 1.2's in flow/views.mk
$(eval $(call view_rules,ec_channel,$(OVERRANGE_CHANNEL),ec_channel-overrange,dahlgren_ec-overrange))
$(eval $(call view_rules,dahlgren_ec,$(OVERRANGE_TOP),ec_channel-overrange,dahlgren_ec-overrange,\
  $(SIGNOFF_OUT)/dahlgren_ec-overrange/layout/final.v $(foreach corner,$(VIEW_CORNERS),$(call view_extraction,dahlgren_ec-overrange,$(corner)))))
OVERRANGE_CHANNEL_TIMING_VIEWS := $(call view_files,ec_channel,$(OVERRANGE_CHANNEL))
OVERRANGE_TOP_TIMING_VIEWS := $(call view_files,dahlgren_ec,$(OVERRANGE_TOP))
views-overrange-channel:
	@$(MAKE) --no-print-directory -j $(VIEW_JOBS) $(OVERRANGE_CHANNEL_TIMING_VIEWS)
views-overrange-top:
	@$(MAKE) --no-print-directory -j $(VIEW_JOBS) $(OVERRANGE_TOP_TIMING_VIEWS)
.PHONY: views-overrange-channel views-overrange-top

# Sign-off of the change at both levels
signoff-ec_channel-overrange: $(OVERRANGE_CHANNEL)/final.gds $(OVERRANGE_CHANNEL)/synth.v
	signoff run signoff/ec_channel-overrange.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
signoff-dahlgren_ec-overrange: $(OVERRANGE_TOP)/final.gds $(OVERRANGE_TOP)/synth.v $(OVERRANGE_CHANNEL_TIMING_VIEWS)
	signoff run signoff/dahlgren_ec-overrange.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
.PHONY: signoff-ec_channel-overrange signoff-dahlgren_ec-overrange

# Sign-off of the change: the change from release 1.2's databases, both configurations,
# then the change's own tests and the own checks on the changed design
signoff-overrange:
	$(MAKE) change-overrange gds-overrange synth-overrange abstract-overrange check-floorplan-overrange
	$(MAKE) signoff-ec_channel-overrange
	$(MAKE) views-overrange-channel
	$(MAKE) signoff-dahlgren_ec-overrange
	$(MAKE) views-overrange-top
	$(MAKE) new-paths-overrange overrange-top-unchanged overrange-unit-test overrange-digest-fault overrange-wires-fault own-equiv-channel-overrange-fault
	$(MAKE) own-checks-overrange
.PHONY: signoff-overrange

# Floorplan and scan targets of the placed channel, with the change's used spares taken as logic
# The check reads the floorplan figures that only the placed database holds, and the change
# moves no cell, so the placement of release 1.2 stands for the changed channel.
check-floorplan-overrange: $(OVERRANGE_FINAL)
	@echo "check scripts/check_floorplan.tcl on $(BUILD)/ec_channel/place.odb with $(OVERRANGE_CHANNEL)/used_spares.txt"
	@USED_SPARES=$(OVERRANGE_CHANNEL)/used_spares.txt BUILD_DIR=$(OVERRANGE_CHANNEL) THREADS=$(THREADS) LEVEL=ec_channel \
	  DATABASE=$(BUILD)/ec_channel/place.odb $(PNR) -exit scripts/check_floorplan.tcl > $(OVERRANGE_CHANNEL)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(check|floorplan)' $(OVERRANGE_CHANNEL)/check_floorplan.log | grep -v ': ok' ; exit $$status
.PHONY: check-floorplan-overrange

# Pictures of the change: the spares and registers it joins before routing, and the new wires
doc/ec_channel_overrange_plan.png: $(OVERRANGE_FINAL) eco/overrange/picture.tcl
	QT_QPA_PLATFORM=offscreen RESOLUTION=2.2 LEFS="$(CHANNEL_LEFS)" DEF=$(OVERRANGE_CHANNEL)/change_edit.def \
	  USED_SPARES=$(OVERRANGE_CHANNEL)/used_spares.txt PICTURE=$@ openroad -no_init -gui eco/overrange/picture.tcl
doc/ec_channel_overrange.png: $(OVERRANGE_FINAL) eco/overrange/picture.tcl
	QT_QPA_PLATFORM=offscreen RESOLUTION=2.2 LEFS="$(CHANNEL_LEFS)" DEF=$(OVERRANGE_CHANNEL)/final.def \
	  USED_SPARES=$(OVERRANGE_CHANNEL)/used_spares.txt PICTURE=$@ openroad -no_init -gui eco/overrange/picture.tcl
picture-overrange: doc/ec_channel_overrange_plan.png doc/ec_channel_overrange.png
.PHONY: picture-overrange

# Show the wire comparison failing when a rerouted net is missing from the change's own list
overrange-wires-fault: $(OVERRANGE_FINAL)
	@mkdir -p $(OVERRANGE)/wires-fault
	@grep -v '^u_chain_node.in_valid$$' $(OVERRANGE_CHANNEL)/touched_nets.txt > $(OVERRANGE)/wires-fault/touched_nets.txt
	@status=0; python3 eco/overrange/wire_diff.py $(BUILD)/ec_channel/final.def $(OVERRANGE_CHANNEL)/final.def \
	  --expect $(OVERRANGE)/wires-fault/touched_nets.txt > $(OVERRANGE)/wires-fault/wires.log || status=$$?; \
	grep -A1 'outside the change' $(OVERRANGE)/wires-fault/wires.log; \
	if [ $$status -eq 1 ]; then echo "wires fault: PASS, the comparison failed on u_chain_node.in_valid"; \
	else echo "wires fault: FAIL, the comparison exited $$status"; exit 1; fi
.PHONY: overrange-wires-fault

# The top's own layout is release 1.2's: its DEF byte for byte, and the placement and base
# layers of its merged stream, with the changed channel inside, as recorded for release 1.2
overrange-top-unchanged: $(OVERRANGE_TOP)/final.def $(OVERRANGE_TOP)/final.gds
	@cmp $(OVERRANGE_TOP)/final.def $(BUILD)/dahlgren_ec/final.def \
	  && echo "top unchanged: the DEF equals release 1.2's" \
	  || { echo "top unchanged: FAIL, the DEF differs from release 1.2's"; exit 1; }
	$(PYTHON_EXE) $(OVERRANGE_DIGEST_SCRIPT) check --record $(OVERRANGE_DIGEST) \
	  --level dahlgren_ec $(OVERRANGE_TOP)/final.def $(OVERRANGE_TOP)/final.gds --log $(OVERRANGE)/digest/top.log
.PHONY: overrange-top-unchanged

# New paths of the change at the slow and fast corners, on sign-off's extraction, mode func
overrange_paths = CORNER=$(1) NETLIST=$(SIGNOFF_OUT)/ec_channel-overrange/layout/final.v \
  SPEF=$(SIGNOFF_OUT)/ec_channel-overrange/parasitics/$(corner_$(1)).spef REPORT=$(OVERRANGE_CHANNEL)/reports/new_paths_$(1).rpt \
  THREADS=$(THREADS) $(PNR) -exit eco/overrange/new_paths.tcl > $(OVERRANGE_CHANNEL)/new_paths_$(1).log 2>&1 || failed=1; \
  grep '^new paths' $(OVERRANGE_CHANNEL)/new_paths_$(1).log || tail -3 $(OVERRANGE_CHANNEL)/new_paths_$(1).log;
new-paths-overrange:
	@mkdir -p $(OVERRANGE_CHANNEL)/reports
	@failed=0; $(call overrange_paths,slow) $(call overrange_paths,fast) exit $$failed
.PHONY: new-paths-overrange
