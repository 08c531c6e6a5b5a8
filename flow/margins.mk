# Estimator errors and repair margins

# Layouts and sign-off runs to measure, the grade's own by default
# Another build is measured by pointing ESTIMATE_BUILD at its grade folder (the one that
# holds ec_channel/ and dahlgren_ec/) and ESTIMATE_SIGNOFF at the folder of its sign-off
# runs, each named by its configuration. ESTIMATE_OUT must then be a folder of its own.
ESTIMATE_BUILD ?= $(BUILD)
ESTIMATE_SIGNOFF ?= $(SIGNOFF_OUT)
ESTIMATE_OUT ?= $(BUILD)/estimator_errors
ESTIMATE_SAMPLE_COUNT ?= 20
ESTIMATE_LIMIT ?= 0.01

# Time one level's final layout on each estimator and on sign-off's extraction, as one shell
# command: level, configuration, sign-off run, output folder
estimator_run = LEVEL=$(1) CONFIG=$(2) GRADE_BUILD=$(ESTIMATE_BUILD) SIGNOFF_DIR=$(3) OUT_DIR=$(4) \
  SAMPLE_COUNT=$(ESTIMATE_SAMPLE_COUNT) REPRODUCE_LIMIT=$(ESTIMATE_LIMIT) THREADS=$(THREADS) \
  $(PNR) -exit scripts/estimator_errors.tcl > $(4)/$(2).log 2>&1

# Run it for one level of the grade, with the reproduction lines: level, configuration
define estimator_errors
	@mkdir -p $(ESTIMATE_OUT)
	@echo "estimator errors of $(2) from $(ESTIMATE_BUILD)/$(1)"
	@status=0; \
	$(call estimator_run,$(1),$(2),$(ESTIMATE_SIGNOFF)/$(2),$(ESTIMATE_OUT)) || status=$$?; \
	grep '^estimator errors: \(reproduction\|confirmation\|nearest\|PASS\|FAIL\)' $(ESTIMATE_OUT)/$(2).log || tail -5 $(ESTIMATE_OUT)/$(2).log; \
	exit $$status
endef

estimator-errors-ec_channel:
	$(call estimator_errors,ec_channel,$(CHANNEL_CONFIG))
estimator-errors-dahlgren_ec:
	$(call estimator_errors,dahlgren_ec,$(TOP_CONFIG))

# Both levels of one grade, with the margins that their samples alone give
estimator-errors: estimator-errors-ec_channel estimator-errors-dahlgren_ec
	python3 scripts/margin_table.py $(ESTIMATE_OUT)/$(CHANNEL_CONFIG).sample.tsv $(ESTIMATE_OUT)/$(TOP_CONFIG).sample.tsv \
	  --rst $(ESTIMATE_OUT)/margins.rst --json $(ESTIMATE_OUT)/margins.json
.PHONY: estimator-errors estimator-errors-ec_channel estimator-errors-dahlgren_ec

# Margins over the samples of several measured builds, both grades by default
MARGIN_SAMPLES ?= $(wildcard build/estimator_errors/*.sample.tsv build/150/estimator_errors/*.sample.tsv)
MARGIN_OUT ?= build/estimator_margins
estimator-margins:
	@test -n "$(MARGIN_SAMPLES)" || { echo "estimator margins: FAIL, no sample files"; exit 1; }
	@mkdir -p $(MARGIN_OUT)
	python3 scripts/margin_table.py $(MARGIN_SAMPLES) --rst $(MARGIN_OUT)/margins.rst --json $(MARGIN_OUT)/margins.json
.PHONY: estimator-margins

# Measure the channel against a sign-off run whose slow extraction is the fast one
# The timing on sign-off's extraction then no longer matches sign-off's report, which the
# measurement must refuse.
ESTIMATE_FAULT := $(ESTIMATE_OUT)/fault
estimator-errors-fault:
	@rm -rf $(ESTIMATE_FAULT)
	@run=$(ESTIMATE_FAULT)/signoff/$(CHANNEL_CONFIG); source=$$(realpath $(ESTIMATE_SIGNOFF)/$(CHANNEL_CONFIG)); \
	mkdir -p $$run/parasitics; \
	ln -s $$source/report.json $$source/timing $$run/; \
	ln -s $$source/parasitics/fast_1p32V_m40C.spef $$run/parasitics/slow_1p08V_125C.spef; \
	ln -s $$source/parasitics/fast_1p32V_m40C.spef $$run/parasitics/fast_1p32V_m40C.spef
	@status=0; \
	$(call estimator_run,ec_channel,$(CHANNEL_CONFIG),$(ESTIMATE_FAULT)/signoff/$(CHANNEL_CONFIG),$(ESTIMATE_FAULT)) || status=$$?; \
	log=$(ESTIMATE_FAULT)/$(CHANNEL_CONFIG).log; grep -E '^estimator errors: (reproduction .*FAIL$$|FAIL)' $$log; \
	if [ $$status -ne 0 ] && grep -q '^estimator errors: reproduction func slow setup.*FAIL$$' $$log \
	  && ! grep -q '^estimator errors: reproduction .* fast .*FAIL$$' $$log; then \
	  echo "estimator errors fault: the measurement refused the slow corner's wrong extraction alone, as it must"; \
	else \
	  echo "estimator errors fault: FAIL, the measurement did not refuse the wrong extraction alone (see $$log)"; exit 1; \
	fi
.PHONY: estimator-errors-fault

# The flow's repair margins by level, stage and group, from the measured table
MARGIN_TABLE ?= runs/estimator-release-3-0/margins.json
flow-margins:
	python3 scripts/flow_margins.py $(MARGIN_TABLE) flow/lib/margins.tcl
.PHONY: flow-margins
