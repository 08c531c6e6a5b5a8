# Echo canceller top back end

TOP_HOOKS := tools/layout_hooks.tcl

$(eval $(call stage_rules,dahlgren_ec,tree,$(BUILD)/dahlgren_ec/place.odb,$(TOP_MODE_SDC) scripts/clock_arrivals.tcl scripts/spare_cells.tcl $(CHANNEL_ABSTRACT)))
$(eval $(call stage_rules,dahlgren_ec,clock,$(BUILD)/dahlgren_ec/tree.odb,$(TOP_MODE_SDC) scripts/spare_cells.tcl $(CHANNEL_ABSTRACT)))
$(eval $(call stage_rules,dahlgren_ec,global,$(BUILD)/dahlgren_ec/clock.odb,$(TOP_MODE_SDC) $(TOP_HOOKS) scripts/spine_reports.tcl scripts/clock_arrivals.tcl $(CHANNEL_ABSTRACT)))
$(eval $(call stage_rules,dahlgren_ec,route,$(BUILD)/dahlgren_ec/global.odb,$(TOP_MODE_SDC) $(TOP_HOOKS) $(CHANNEL_ABSTRACT)))
$(eval $(call stage_rules,dahlgren_ec,rebalance,$(BUILD)/dahlgren_ec/route.odb,$(TOP_MODE_SDC) $(TOP_HOOKS) scripts/clock_arrivals.tcl $(CHANNEL_ABSTRACT)))
$(eval $(call stage_rules,dahlgren_ec,eco,$(BUILD)/dahlgren_ec/rebalance.odb,$(TOP_MODE_SDC) $(TOP_HOOKS) $(CHANNEL_ABSTRACT)))

# Final database, netlist and parasitics
TOP_FINAL := $(foreach kind,odb def v spef,$(BUILD)/dahlgren_ec/final.$(kind))
$(BUILD)/dahlgren_ec/finish.stamp: FORCE $(BUILD)/dahlgren_ec/eco.odb flow/dahlgren_ec/setup.tcl flow/dahlgren_ec/finish.tcl $(FLOW_LIB) tools/tools.mk $(TOP_MODE_SDC) $(SPARE_SCRIPTS)
	$(stamp)
$(TOP_FINAL) &: $(BUILD)/dahlgren_ec/finish.stamp
	$(call layout,dahlgren_ec,finish)
finish-dahlgren_ec: $(TOP_FINAL)
.PHONY: finish-dahlgren_ec

# Stream the top with the cells', banks' and partitions' own layouts
TOP_LEFS := $(call kit_view,lef,sg13g2_tech.lef) $(call kit_view,lef,sg13g2_stdcell.lef) \
  $(foreach sram,$(TOP_SRAMS),$(call kit_view,lef,$(sram).lef)) $(BUILD)/ec_channel/abstract/ec_channel.lef
TOP_CELL_GDS := $(call kit_view,gds,sg13g2_stdcell.gds) $(foreach sram,$(TOP_SRAMS),$(call kit_view,gds,$(sram).gds))
$(BUILD)/dahlgren_ec/final.gds: $(BUILD)/dahlgren_ec/final.def $(BUILD)/ec_channel/final.gds scripts/merge_gds.py
	python3 scripts/merge_gds.py $(KIT_PLATFORM)/sg13g2.lyt $< $@ --lef $(TOP_LEFS) --gds $(TOP_CELL_GDS) \
	  --blocks $(BUILD)/ec_channel/final.gds
gds-dahlgren_ec: $(BUILD)/dahlgren_ec/final.gds
.PHONY: gds-dahlgren_ec

# Tap arrivals of the H-tree at the slow and fast corners
htree-report-dahlgren_ec: $(BUILD)/dahlgren_ec/final.odb scripts/htree_report.tcl scripts/clock_arrivals.tcl
	@failed=0; for corner in slow fast; do \
	  CORNER=$$corner BUILD_DIR=$(BUILD)/dahlgren_ec THREADS=$(THREADS) DATABASE=$< \
	    $(PNR) -exit scripts/htree_report.tcl 2>&1 | tee $(BUILD)/dahlgren_ec/reports/htree_$$corner.log || failed=1; \
	done; exit $$failed
.PHONY: htree-report-dahlgren_ec

# Layout picture from the final DEF
doc/dahlgren_ec.png: $(BUILD)/dahlgren_ec/final.def scripts/clock_picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_LEFS)" DEF=$< PICTURE=$@ openroad -exit -no_init scripts/clock_picture.tcl
picture-dahlgren_ec: doc/dahlgren_ec.png
.PHONY: picture-dahlgren_ec

# Sign-off of the top
signoff-dahlgren_ec: $(BUILD)/dahlgren_ec/final.gds $(BUILD)/dahlgren_ec/synth.v
	signoff run signoff/$(TOP_CONFIG).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
signoff-quick-dahlgren_ec: $(BUILD)/dahlgren_ec/final.def $(BUILD)/dahlgren_ec/synth.v
	signoff run signoff/$(TOP_CONFIG).toml --only slack,electrical,clocks --out $(BUILD)/signoff-top-quick
.PHONY: signoff-dahlgren_ec signoff-quick-dahlgren_ec

# Abstract of the routed top for chip integration, one corner a session
TOP_ABSTRACT := $(BUILD)/dahlgren_ec/abstract/dahlgren_ec.lef $(foreach corner,slow typ fast,$(BUILD)/dahlgren_ec/abstract/dahlgren_ec_$(corner).lib)
$(BUILD)/dahlgren_ec/abstract.stamp: FORCE $(BUILD)/dahlgren_ec/final.odb $(CHANNEL_ABSTRACT) flow/dahlgren_ec/setup.tcl flow/dahlgren_ec/abstract.tcl $(FLOW_LIB) $(TOP_SDC)
	$(stamp)
$(TOP_ABSTRACT) &: $(BUILD)/dahlgren_ec/abstract.stamp
	$(call layout,dahlgren_ec,abstract,slow)
	$(call layout,dahlgren_ec,abstract,typ)
	$(call layout,dahlgren_ec,abstract,fast)
abstract-dahlgren_ec: $(TOP_ABSTRACT)
.PHONY: abstract-dahlgren_ec

# Picture of the spare groups from the final DEF
doc/dahlgren_ec_spares.png: $(BUILD)/dahlgren_ec/final.def scripts/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen RESOLUTION=3.5 LEFS="$(TOP_LEFS)" DEF=$< PICTURE=$@ openroad -no_init -gui scripts/spare_picture.tcl
picture-spares-dahlgren_ec: doc/dahlgren_ec_spares.png
.PHONY: picture-spares-dahlgren_ec
