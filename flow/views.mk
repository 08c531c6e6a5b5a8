# Sign-off and hand-off timing views of both levels
#
# The flow's own views (flow/*/abstract.tcl) stay as release 1.2 wrote them, since the
# top's layout reads them. These views are written after sign-off from its netlists and
# extraction, one session for each mode, corner and derate setting, and merged.

VIEW_MODES := func shift
VIEW_CORNERS := slow typ fast
VIEW_JOBS := 6
view_extraction_slow := slow_1p08V_125C
view_extraction_typ := typ_1p20V_25C
view_extraction_fast := fast_1p32V_m40C
view_extraction = $(SIGNOFF_OUT)/$(1)/parasitics/$(view_extraction_$(2)).spef
VIEW_SCRIPTS := scripts/timing_view.tcl scripts/merge_views.py flow/lib/kit.tcl

# Write one session's view: level, folder, channel run, top run, mode, corner, derates, other settings
define view_session
	@mkdir -p $(2)/views/sessions
	@LEVEL=$(1) MODE=$(5) CORNER=$(6) DERATES=$(7) THREADS=2 OUTPUT=$@ $(8) \
	  CHANNEL_NETLIST=$(SIGNOFF_OUT)/$(3)/layout/final.v CHANNEL_SPEF=$(call view_extraction,$(3),$(6)) \
	  TOP_NETLIST=$(SIGNOFF_OUT)/$(4)/layout/final.v TOP_SPEF=$(call view_extraction,$(4),$(6)) \
	  $(PNR) -exit scripts/timing_view.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; rm -f $@; exit 1; }
	@grep -E '^timing view: (wrote|check arcs)' $(basename $@).log
endef

# Views of one level: level, folder, channel run, top run, extra inputs
# A view's stem is MODE_CORNER.
define view_rules
$(2)/views/inputs.stamp: FORCE $(VIEW_SCRIPTS) $(foreach mode,$(VIEW_MODES),constraints/$(1).$(mode).sdc) \
  $(SIGNOFF_OUT)/$(3)/layout/final.v $(foreach corner,$(VIEW_CORNERS),$(call view_extraction,$(3),$(corner))) $(5)
	$$(stamp)
$(2)/views/sessions/$(1)_%_on.lib: $(2)/views/inputs.stamp
	$$(call view_session,$(1),$(2),$(3),$(4),$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),on)
$(2)/views/sessions/$(1)_%_off.lib: $(2)/views/inputs.stamp
	$$(call view_session,$(1),$(2),$(3),$(4),$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),off)
$(2)/views/sessions/$(1)_%_view.ports: $(2)/views/sessions/$(1)_%_off.lib scripts/view_port_load.tcl
	@LEVEL=$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) THREADS=2 VIEW=$$< OUTPUT=$$@ \
	  NETLIST=$(SIGNOFF_OUT)/$(if $(filter dahlgren_ec,$(1)),$(4),$(3))/layout/final.v \
	  $(PNR) -exit scripts/view_port_load.tcl > $$(basename $$@).log 2>&1 || { tail -5 $$(basename $$@).log; rm -f $$@; exit 1; }
$(2)/views/sessions/$(1)_%.shifts: $(2)/views/sessions/$(1)_%_view.ports
	$$(call view_session,$(1),$(2),$(3),$(4),$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),on,VIEW_PORTS=$$<)
$(2)/views/$(1)_%.lib: $(2)/views/sessions/$(1)_%_on.lib $(2)/views/sessions/$(1)_%_off.lib $(if $(view_ports_$(1)),$(2)/views/sessions/$(1)_%.shifts)
	@python3 scripts/merge_views.py --checks $$(word 1,$$^) --delays $$(word 2,$$^) --output $$@ --library $(1)_$$* \
	  $(if $(view_ports_$(1)),--port-shifts $$(word 3,$$^)) \
	  --note "$(1), mode and corner $$*: check arcs with the 5% derates, delay arcs without them, from sign-off's netlist and extraction"
endef

# The top's ports have long wires, so its check arcs are moved for the hand-off driver
view_ports_dahlgren_ec := yes

view_files = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(2)/views/$(1)_$(mode)_$(corner).lib))
CHANNEL_TIMING_VIEWS := $(call view_files,ec_channel,$(BUILD)/ec_channel)
TOP_TIMING_VIEWS := $(call view_files,dahlgren_ec,$(BUILD)/dahlgren_ec)

$(eval $(call view_rules,ec_channel,$(BUILD)/ec_channel,$(CHANNEL_CONFIG),$(TOP_CONFIG)))
$(eval $(call view_rules,dahlgren_ec,$(BUILD)/dahlgren_ec,$(CHANNEL_CONFIG),$(TOP_CONFIG),$(SIGNOFF_OUT)/$(TOP_CONFIG)/layout/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(call view_extraction,$(TOP_CONFIG),$(corner)))))

# The top's sign-off reads the channel's views
signoff-dahlgren_ec: $(CHANNEL_TIMING_VIEWS)

views-ec_channel:
	@$(MAKE) --no-print-directory -j $(VIEW_JOBS) $(CHANNEL_TIMING_VIEWS)
views-dahlgren_ec:
	@$(MAKE) --no-print-directory -j $(VIEW_JOBS) $(TOP_TIMING_VIEWS)
.PHONY: views-ec_channel views-dahlgren_ec
