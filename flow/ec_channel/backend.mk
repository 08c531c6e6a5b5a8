# Channel partition back end

CHANNEL_CLOCKS := scripts/sram_clocks.tcl scripts/clock_arrivals.tcl

$(eval $(call stage_rules,ec_channel,tree,$(BUILD)/ec_channel/place.odb,$(CHANNEL_MODE_SDC) $(CHANNEL_CLOCKS) scripts/spare_cells.tcl))
$(eval $(call stage_rules,ec_channel,clock,$(BUILD)/ec_channel/tree.odb,$(CHANNEL_MODE_SDC) $(CHANNEL_CLOCKS) scripts/spare_cells.tcl))
$(eval $(call stage_rules,ec_channel,route,$(BUILD)/ec_channel/clock.odb,$(CHANNEL_MODE_SDC) $(CHANNEL_CLOCKS)))
$(eval $(call stage_rules,ec_channel,eco,$(BUILD)/ec_channel/route.odb,$(CHANNEL_MODE_SDC) $(CHANNEL_CLOCKS)))

# Fill and the final database, netlist and parasitics
CHANNEL_FINAL := $(foreach kind,odb def v spef,$(BUILD)/ec_channel/final.$(kind))
$(BUILD)/ec_channel/finish.stamp: FORCE $(BUILD)/ec_channel/eco.odb flow/ec_channel/setup.tcl flow/ec_channel/finish.tcl $(FLOW_LIB) tools/tools.mk $(CHANNEL_MODE_SDC) $(SPARE_SCRIPTS)
	$(stamp)
$(CHANNEL_FINAL) &: $(BUILD)/ec_channel/finish.stamp
	$(call layout,ec_channel,finish)
finish-ec_channel: $(CHANNEL_FINAL)
.PHONY: finish-ec_channel

# Stream the final layout with the cells' own layouts
CHANNEL_LEFS := $(call kit_view,lef,sg13g2_tech.lef) $(call kit_view,lef,sg13g2_stdcell.lef) \
  $(foreach sram,$(CHANNEL_SRAMS),$(call kit_view,lef,$(sram).lef))
CHANNEL_GDS := $(call kit_view,gds,sg13g2_stdcell.gds) $(foreach sram,$(CHANNEL_SRAMS),$(call kit_view,gds,$(sram).gds))
$(BUILD)/ec_channel/final.gds: $(BUILD)/ec_channel/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py $(KIT_PLATFORM)/sg13g2.lyt $< $@ --lef $(CHANNEL_LEFS) --gds $(CHANNEL_GDS)
gds-ec_channel: $(BUILD)/ec_channel/final.gds
.PHONY: gds-ec_channel

# Layout picture from the final DEF
doc/ec_channel.png: $(BUILD)/ec_channel/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(CHANNEL_LEFS)" DEF=$< PICTURE=$@ openroad -exit -no_init scripts/layout_picture.tcl
picture-ec_channel: doc/ec_channel.png
.PHONY: picture-ec_channel

# Sign-off of the channel
signoff-ec_channel: $(BUILD)/ec_channel/final.gds $(BUILD)/ec_channel/synth.v
	signoff run signoff/$(CHANNEL_CONFIG).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
signoff-quick-ec_channel: $(BUILD)/ec_channel/final.def $(BUILD)/ec_channel/synth.v
	signoff run signoff/$(CHANNEL_CONFIG).toml --only slack,electrical --out $(BUILD)/signoff-channel-quick
.PHONY: signoff-ec_channel signoff-quick-ec_channel

# Picture of the spare groups from the final DEF
doc/ec_channel_spares.png: $(BUILD)/ec_channel/final.def scripts/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen RESOLUTION=2.2 LEFS="$(CHANNEL_LEFS)" DEF=$< PICTURE=$@ openroad -no_init -gui scripts/spare_picture.tcl
picture-spares-ec_channel: doc/ec_channel_spares.png
.PHONY: picture-spares-ec_channel
