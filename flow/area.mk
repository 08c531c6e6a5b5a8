# Area of every unit

# Sources of the report
# Point AREA_RTL_DIR at a saved copy of a release to measure it while the working tree
# changes, for example AREA_RTL_DIR=/path/to/copy/rtl.
AREA_RTL_DIR := rtl
AREA := $(BUILD)/area
AREA_CHANNEL_RTL := $(filter-out $(AREA_RTL_DIR)/dahlgren_ec.sv,$(sort $(wildcard $(AREA_RTL_DIR)/*.sv)))
AREA_TOP_RTL := $(sort $(wildcard $(AREA_RTL_DIR)/*.sv))

# Synthesize a level flat and with every module kept: level, RTL, SDC, parameters,
# black boxes, macro masters
# The flat run repeats the build's own synthesis on the same sources, so the table
# can hold the kept run's totals against it.
define area_rules
$(AREA)/$(1)/area.stamp: FORCE $(2) $(3) tools/synth.tcl tools/tools.mk
	$$(stamp)
$(AREA)/$(1)/modules.rpt: $(AREA)/$(1)/area.stamp
	$$(call synthesize,$(AREA)/$(1)/flat,$(1),$(2),$(3),$(4),$(5),$(6))
	$$(call synthesize_hierarchy,$(AREA)/$(1),$(1),$(2),$(3),$(4),$(5),$(6))
area-$(1): $(AREA)/$(1)/modules.rpt
.PHONY: area-$(1)
endef

$(eval $(call area_rules,ec_channel,$(AREA_CHANNEL_RTL),$(CHANNEL_SDC),COMPLEX_MULTIPLIERS=$(COMPLEX_MULTIPLIERS),,$(CHANNEL_SRAMS)))
$(eval $(call area_rules,dahlgren_ec,$(AREA_TOP_RTL),$(TOP_SDC),,ec_channel,$(TOP_SRAMS)))

# Table of both levels
$(AREA)/area_table.rst: $(AREA)/ec_channel/modules.rpt $(AREA)/dahlgren_ec/modules.rpt scripts/area_table.py
	python3 scripts/area_table.py --out $@ --sources '``$(AREA_RTL_DIR)``' $(AREA)/ec_channel $(AREA)/dahlgren_ec
area-report: $(AREA)/area_table.rst
.PHONY: area-report

# Show that the table refuses a report line it cannot read and a missing report
area-report-bad-input: $(AREA)/ec_channel/modules.rpt
	@rm -rf $(AREA)/bad && mkdir -p $(AREA)/bad/garbled $(AREA)/bad/missing
	@cp -r $(AREA)/ec_channel/. $(AREA)/bad/garbled
	@cp -r $(AREA)/ec_channel/. $(AREA)/bad/missing
	@sed -i '3a u_update/_0000_ sg13g2_nand2_1 logic' $(AREA)/bad/garbled/cell_list.rpt
	@rm $(AREA)/bad/missing/cell_list.rpt
	@for case in garbled missing; do \
	  echo "area table on the $$case reports"; \
	  if python3 scripts/area_table.py --out $(AREA)/bad/$$case.rst $(AREA)/bad/$$case; then \
	    echo "area table: the $$case reports were taken"; exit 1; \
	  fi; \
	done
	@echo "area table: both bad inputs refused"
.PHONY: area-report-bad-input

# Tables of the run records: release 1.4 with the overrange flag, as release 2.0 started
# from it, release 2.0's frozen RTL, and the working tree
AREA_BEFORE_COMMIT := c816aea
AREA_RELEASE_20_COMMIT := 3e7ac6d
define area_of_commit
rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)/src
git archive $(2) rtl | tar -x -C $(BUILD)/$(1)/src
$(MAKE) --no-print-directory area-report AREA=$(BUILD)/$(1) AREA_RTL_DIR=$(BUILD)/$(1)/src/rtl
endef
area-records:
	$(call area_of_commit,area-before,$(AREA_BEFORE_COMMIT))
	$(call area_of_commit,area-release-20,$(AREA_RELEASE_20_COMMIT))
	$(MAKE) --no-print-directory area-report
	python3 scripts/area_table.py --out runs/area-release-1-4.rst --title "Area by unit, release 1.4 with the overrange flag" \
	  --sources 'commit $(AREA_BEFORE_COMMIT)' $(BUILD)/area-before/ec_channel $(BUILD)/area-before/dahlgren_ec
	python3 scripts/area_table.py --out runs/area-release-2-0.rst --title "Area by unit, release 2.0" \
	  --sources 'the release 2.0 RTL' $(BUILD)/area-release-20/ec_channel $(BUILD)/area-release-20/dahlgren_ec
	python3 scripts/area_table.py --out runs/area-release-2-1.rst --title "Area by unit, release 2.1" \
	  --sources 'the release 2.1 RTL' $(AREA)/ec_channel $(AREA)/dahlgren_ec
.PHONY: area-records
