# Dahlgren-EC build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
THREADS := 4

# Speed grade: 136 for the mission grade at 136 MHz, 150 for the speed grade at 150 MHz
# Each grade builds into a folder of its own and is signed off by configurations of its own.
# The constraints read GRADE from the environment.
GRADE := 136
ifeq ($(GRADE),150)
BUILD := build/150
GRADE_SUFFIX := -150
POWER_LIMIT_MW := 121.5
else ifeq ($(GRADE),136)
GRADE_SUFFIX :=
POWER_LIMIT_MW := 109.2
else
$(error GRADE must be 136 or 150)
endif
export GRADE
SIGNOFF_OUT := build/signoff
CHANNEL_CONFIG := ec_channel$(GRADE_SUFFIX)
TOP_CONFIG := dahlgren_ec$(GRADE_SUFFIX)
SIGNOFF_THREADS := 8
SIGNOFF_FLAGS :=
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_DIR := /opt/signoff
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
export PDK_ROOT FLOW_HOME

# Take a cell view from the flow platform where it has one, else from the kit, and an
# SRAM view from the kit's SRAM library, as sign-off does
kit_view = $(firstword $(wildcard $(if $(filter RM_IHPSG13_%,$(2)),,$(KIT_PLATFORM)/$(1)/$(2) $(KIT_REF)/sg13g2_stdcell/$(1)/$(2)) $(KIT_REF)/sg13g2_sram/$(1)/$(2)) missing-$(2))

include tools/tools.mk

# Release that the power record and the layout digest name
RELEASE := 3.3

CHANNEL_SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist
CHANNEL_RTL := $(filter-out rtl/dahlgren_ec.sv,$(sort $(wildcard rtl/*.sv)))
TOP_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
COMPLEX_MULTIPLIERS := 2

all: place-dahlgren_ec
.PHONY: all FORCE
FORCE:

# Rewrite a stamp only when the content of its inputs changes
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed inputs: $@"; fi
endef

# Synthesis of the channel
$(BUILD)/ec_channel/synth.stamp: FORCE $(CHANNEL_RTL) constraints/ec_channel.func.sdc tools/synth.tcl tools/tools.mk
	$(stamp)
$(BUILD)/ec_channel/synth.v: $(BUILD)/ec_channel/synth.stamp
	$(call synthesize,$(BUILD)/ec_channel,ec_channel,$(CHANNEL_RTL),constraints/ec_channel.func.sdc,COMPLEX_MULTIPLIERS=$(COMPLEX_MULTIPLIERS),,$(CHANNEL_SRAMS))
synth-ec_channel: $(BUILD)/ec_channel/synth.v

# Synthesis of the channel with one complex multiplier, for its cell count only
$(BUILD)/ec_channel_one_multiplier/synth.stamp: FORCE $(CHANNEL_RTL) constraints/ec_channel.func.sdc tools/synth.tcl tools/tools.mk
	$(stamp)
$(BUILD)/ec_channel_one_multiplier/synth.v: $(BUILD)/ec_channel_one_multiplier/synth.stamp
	$(call synthesize,$(BUILD)/ec_channel_one_multiplier,ec_channel,$(CHANNEL_RTL),constraints/ec_channel.func.sdc,COMPLEX_MULTIPLIERS=1,,$(CHANNEL_SRAMS))
synth-ec_channel-one-multiplier: $(BUILD)/ec_channel_one_multiplier/synth.v

# Synthesis of the top, with the channel as a black box
$(BUILD)/dahlgren_ec/synth.stamp: FORCE $(TOP_RTL) constraints/dahlgren_ec.func.sdc tools/synth.tcl tools/tools.mk
	$(stamp)
$(BUILD)/dahlgren_ec/synth.v: $(BUILD)/dahlgren_ec/synth.stamp
	$(call synthesize,$(BUILD)/dahlgren_ec,dahlgren_ec,$(TOP_RTL),constraints/dahlgren_ec.func.sdc,,ec_channel,$(TOP_SRAMS))
synth-dahlgren_ec: $(BUILD)/dahlgren_ec/synth.v

.PHONY: synth-ec_channel synth-ec_channel-one-multiplier synth-dahlgren_ec

# Layout stage: level, stage, database or netlist it starts from, further inputs
define stage_rules
$(BUILD)/$(1)/$(2).stamp: FORCE $(3) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(FLOW_LIB) tools/tools.mk $(4)
	$$(stamp)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$$(call layout,$(1),$(2))
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
.PHONY: $(2)-$(1)
endef

CHANNEL_SDC := constraints/ec_channel.func.sdc
TOP_SDC := constraints/dahlgren_ec.func.sdc
CHANNEL_MODE_SDC := $(CHANNEL_SDC) constraints/ec_channel.shift.sdc
TOP_MODE_SDC := $(TOP_SDC) constraints/dahlgren_ec.shift.sdc
SPARE_SCRIPTS := scripts/spare_cells.tcl scripts/spare_grid.py
CHANNEL_ABSTRACT := $(BUILD)/ec_channel/abstract/ec_channel.lef \
  $(foreach corner,slow typ fast,$(BUILD)/ec_channel/abstract/ec_channel_$(corner).lib $(BUILD)/ec_channel/abstract/ec_channel_$(corner).clock)

$(eval $(call stage_rules,ec_channel,floorplan,$(BUILD)/ec_channel/synth.v,$(CHANNEL_SDC) scripts/scan_swap.tcl))
$(eval $(call stage_rules,ec_channel,pdn,$(BUILD)/ec_channel/floorplan.odb,$(CHANNEL_SDC)))
$(eval $(call stage_rules,ec_channel,place,$(BUILD)/ec_channel/pdn.odb,$(CHANNEL_MODE_SDC) scripts/scan_stitch.tcl $(SPARE_SCRIPTS)))

# Abstract of the final routed channel for the top, one corner a session
$(BUILD)/ec_channel/abstract.stamp: FORCE $(BUILD)/ec_channel/final.odb flow/ec_channel/setup.tcl flow/ec_channel/abstract.tcl $(FLOW_LIB) $(CHANNEL_SDC) scripts/clock_arrivals.tcl
	$(stamp)
$(CHANNEL_ABSTRACT) &: $(BUILD)/ec_channel/abstract.stamp
	$(call layout,ec_channel,abstract,slow)
	$(call layout,ec_channel,abstract,typ)
	$(call layout,ec_channel,abstract,fast)
abstract-ec_channel: $(CHANNEL_ABSTRACT)
.PHONY: abstract-ec_channel

$(eval $(call stage_rules,dahlgren_ec,floorplan,$(BUILD)/dahlgren_ec/synth.v $(CHANNEL_ABSTRACT),$(TOP_SDC) scripts/scan_swap.tcl))
$(eval $(call stage_rules,dahlgren_ec,pdn,$(BUILD)/dahlgren_ec/floorplan.odb,$(TOP_SDC)))
$(eval $(call stage_rules,dahlgren_ec,place,$(BUILD)/dahlgren_ec/pdn.odb,$(TOP_MODE_SDC) scripts/scan_stitch.tcl scripts/spine_reports.tcl $(SPARE_SCRIPTS)))

# Floorplan and scan targets of a placed level
check-floorplan-ec_channel: $(BUILD)/ec_channel/place.odb
	$(call layout_check,ec_channel,scripts/check_floorplan.tcl,$<)
check-floorplan-dahlgren_ec: $(BUILD)/dahlgren_ec/place.odb
	$(call layout_check,dahlgren_ec,scripts/check_floorplan.tcl,$<)
.PHONY: check-floorplan-ec_channel check-floorplan-dahlgren_ec

# Floorplan check on a copy of the placed level whose first spare group has the other
# contents, which the check must refuse on the contents and on nothing else
define spare_fault
	@mkdir -p $(BUILD)/$(1)/spare_fault
	@LEVEL=$(1) DATABASE=$(BUILD)/$(1)/place.odb FAULT_DATABASE=$(BUILD)/$(1)/spare_fault/place.odb \
	  $(PNR) -exit checks/spare_fault.tcl 2>&1 | tee $(BUILD)/$(1)/spare_fault/fault.log | grep '^spare fault'
	@LEVEL=$(1) DATABASE=$(BUILD)/$(1)/spare_fault/place.odb THREADS=$(THREADS) \
	  $(PNR) -exit scripts/check_floorplan.tcl > $(BUILD)/$(1)/spare_fault/check_floorplan.log 2>&1 || true
	@log=$(BUILD)/$(1)/spare_fault/check_floorplan.log; grep -E ': FAIL|^floorplan check' $$log || true; \
	if [ "$$(grep -c ': FAIL' $$log)" = 1 ] && grep -q '^check spare_contents: FAIL' $$log; then \
	  echo "spare fault: the check refused the wrong group of $(1), as it must"; \
	else \
	  echo "spare fault: FAIL, the check of $(1) did not refuse the wrong group alone (see $$log)"; exit 1; \
	fi
endef
check-spares-fault-ec_channel: $(BUILD)/ec_channel/place.odb
	$(call spare_fault,ec_channel)
check-spares-fault-dahlgren_ec: $(BUILD)/dahlgren_ec/place.odb
	$(call spare_fault,dahlgren_ec)
.PHONY: check-spares-fault-ec_channel check-spares-fault-dahlgren_ec

# Floorplan check on a copy of the placed top whose first group in a port band has a flop,
# which the check must refuse on the band's flop and on nothing else
SPARE_BAND_FAULT := $(BUILD)/dahlgren_ec/spare_band_fault
check-spare-band-fault-dahlgren_ec: $(BUILD)/dahlgren_ec/place.odb checks/spare_band_fault.tcl scripts/check_floorplan.tcl
	@mkdir -p $(SPARE_BAND_FAULT)
	@LEVEL=dahlgren_ec DATABASE=$< FAULT_DATABASE=$(SPARE_BAND_FAULT)/place.odb \
	  $(PNR) -exit checks/spare_band_fault.tcl 2>&1 | tee $(SPARE_BAND_FAULT)/fault.log | grep '^spare band fault'
	@test -f $(SPARE_BAND_FAULT)/place.odb
	@LEVEL=dahlgren_ec DATABASE=$(SPARE_BAND_FAULT)/place.odb BUILD_DIR=$(BUILD)/dahlgren_ec THREADS=$(THREADS) \
	  $(PNR) -exit scripts/check_floorplan.tcl > $(SPARE_BAND_FAULT)/check_floorplan.log 2>&1 || true
	@log=$(SPARE_BAND_FAULT)/check_floorplan.log; grep -E ': FAIL|^floorplan check' $$log || true; \
	if [ "$$(grep -c ': FAIL' $$log)" = 1 ] && grep -q '^check spare_bands: FAIL' $$log; then \
	  echo "spare band fault: the check refused the flop in the port band, as it must"; \
	else \
	  echo "spare band fault: FAIL, the check did not refuse the band's flop alone (see $$log)"; exit 1; \
	fi
.PHONY: check-spare-band-fault-dahlgren_ec

# Constraints of each level against sign-off, before routing
early-ec_channel: $(BUILD)/ec_channel/place.odb
	signoff run signoff/$(CHANNEL_CONFIG).toml --early $(BUILD)/ec_channel/place.def
early-dahlgren_ec: $(BUILD)/dahlgren_ec/place.odb
	signoff run signoff/$(TOP_CONFIG).toml --early $(BUILD)/dahlgren_ec/place.def
early-synth-ec_channel: $(BUILD)/ec_channel/synth.v
	signoff run signoff/$(CHANNEL_CONFIG).toml --early $<
early-synth-dahlgren_ec: $(BUILD)/dahlgren_ec/synth.v
	signoff run signoff/$(TOP_CONFIG).toml --early $<
.PHONY: early-ec_channel early-dahlgren_ec early-synth-ec_channel early-synth-dahlgren_ec

# Continuous integration: the channel through placement, then its targets
ci-flow: place-ec_channel check-floorplan-ec_channel check-floorplan-dahlgren_ec \
  check-spares-fault-ec_channel check-spares-fault-dahlgren_ec check-spare-band-fault-dahlgren_ec check-port-buffers-fault
	@python3 scripts/run_figures.py $(BUILD)/ec_channel
ci-early: early-ec_channel early-dahlgren_ec
	$(MAKE) --no-print-directory GRADE=150 early-synth-ec_channel early-synth-dahlgren_ec
.PHONY: ci-flow ci-early

# Figures of the last runs, as rows for the run table
figures:
	@python3 scripts/run_figures.py $(wildcard $(BUILD)/ec_channel $(BUILD)/dahlgren_ec)
.PHONY: figures

clean:
	rm -rf $(BUILD)/ec_channel $(BUILD)/ec_channel_one_multiplier $(BUILD)/dahlgren_ec
.PHONY: clean

# Back-end stages and the project's own checks of each level
include $(sort $(wildcard flow/*/backend.mk))
include $(wildcard checks/checks.mk)

# Timing views written after sign-off
include flow/views.mk

# Area of every unit, from synthesis with each module kept
include flow/area.mk

# Power of every unit, from a sign-off build and a monitored workload run
include flow/power.mk

# Estimator errors against sign-off and the repair margins that they give
include flow/margins.mk

# Reference model and its generated cases
model-test:
	python3 -m pytest -p no:cacheprovider -q model/tests
	python3 model/gen_cases.py --check
	@mkdir -p $(BUILD)/generated
	python3 model/gen_twiddle_rom.py --out $(BUILD)/generated/ec_twiddle_rom.sv
	python3 model/gen_engine_twiddle_rom.py $(BUILD)/generated/ec_engine_twiddle_rom.sv
	cmp rtl/ec_twiddle_rom.sv $(BUILD)/generated/ec_twiddle_rom.sv
	cmp rtl/ec_engine_twiddle_rom.sv $(BUILD)/generated/ec_engine_twiddle_rom.sv
	@echo "generated twiddle ROMs are current"
.PHONY: model-test

# Unit testbenches of the transform, the channel, the error unit and the top units
unit-test: unit-test-error unit-test-multiplier unit-test-engine unit-test-channel-offsets
	bash tests/unit/transform/run.sh
	bash tests/unit/channel/run_channel.sh
	BUILD_DIR=$(BUILD)/unit/top bash tests/unit/top/run.sh
.PHONY: unit-test

# Unit tests with make rules of their own, and their runs on faulty copies that must fail
include $(sort $(wildcard tests/unit/*/unit.mk))
unit-test-faults: unit-test-error-fault unit-test-multiplier-fault unit-test-engine-fault
.PHONY: unit-test-faults

# Function of the RTL against the sign-off command: bench, coverage and mutants
signoff-function:
	signoff run signoff/$(TOP_CONFIG).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function -j $(THREADS)
.PHONY: signoff-function

# Continuous integration: function, then the channel through placement with its checks
ci: model-test unit-test unit-test-faults signoff-function ci-flow ci-equiv ci-early
.PHONY: ci

# Sign-off: both levels from synthesis to GDS, the sign-off command on each with the timing
# views written after it, then the own checks
signoff:
	$(MAKE) gds-ec_channel abstract-ec_channel
	$(MAKE) signoff-ec_channel
	$(MAKE) views-ec_channel
	$(MAKE) gds-dahlgren_ec
	$(MAKE) signoff-dahlgren_ec
	$(MAKE) views-dahlgren_ec
	$(MAKE) own-checks
.PHONY: signoff

# Hand-off views of both levels
include flow/handoff.mk

# Digest of the released layouts, for the next metal-only change
include eco/digest.mk
