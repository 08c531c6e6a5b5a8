# Project checks beside sign-off

CHECKS := $(BUILD)/checks
SIGNOFF_OUT := $(BUILD)/signoff
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ALL_SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
corner_slow := slow_1p08V_125C
corner_fast := fast_1p32V_m40C

# Layouts of each level, from the flow and from sign-off's extraction
CHANNEL_NETLIST ?= $(BUILD)/ec_channel/final.v
TOP_NETLIST ?= $(BUILD)/dahlgren_ec/final.v
CHANNEL_DEF ?= $(BUILD)/ec_channel/final.def
TOP_DEF ?= $(BUILD)/dahlgren_ec/final.def
TOP_GDS ?= $(BUILD)/dahlgren_ec/final.gds
CHANNEL_LEF ?= $(BUILD)/ec_channel/abstract/ec_channel.lef
CHANNEL_SYNTH ?= $(BUILD)/ec_channel/synth.v
TIMED_CHANNEL_NETLIST ?= $(SIGNOFF_OUT)/ec_channel/layout/final.v
TIMED_TOP_NETLIST ?= $(SIGNOFF_OUT)/dahlgren_ec/layout/final.v
spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(corner_$(2)).spef

OWN_CHECKS := own-scan-shift own-xstate own-flat-timing own-clock-targets own-hold-buffers \
  own-utilization own-ir-drop own-tm2-spacing own-clock-slew ci-equiv

# Run every check, and fail at the end if one failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Write cell models from the Liberty functions, and port stubs of the SRAMs
# The clock gate has no function in Liberty, so the bench's own model stands in for it.
$(CHECKS)/cells/cells.v $(CHECKS)/cells/srams.v &: $(call kit_view,lib,sg13g2_stdcell_typ_1p20V_25C.lib)
	@mkdir -p $(CHECKS)/cells
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $(CHECKS)/cells/cells.v"
	yosys -q -p "read_liberty -lib $(foreach m,$(ALL_SRAMS),$(call kit_view,lib,$(m)_typ_1p20V_25C.lib)); \
	  write_verilog -noattr -blackboxes $(CHECKS)/cells/srams.v"
SCAN_CELLS := $(CHECKS)/cells/cells.v $(CHECKS)/cells/srams.v tb/cells/sg13g2_slgcp_1.sv

# Scan shift through every chain of each level
scan_flops = $$(grep -cE '^\s*sg13g2_sdf' $(1))
own-scan-shift: $(SCAN_CELLS)
	@for netlist in $(CHANNEL_NETLIST) $(TOP_NETLIST); do \
	  test -f $$netlist || { echo "scan shift: FAIL, missing $$netlist"; exit 1; }; done
	@echo "scan shift of ec_channel in $(CHANNEL_NETLIST)"
	$(call verilate,scan_shift_tb,$(CHECKS)/scan/ec_channel,+define+CHAINS=2 +define+DUT=ec_channel $(SCAN_CELLS) $(CHANNEL_NETLIST) checks/scan_shift_tb.sv)
	@$(CHECKS)/scan/ec_channel/Vscan_shift_tb +flops=$(call scan_flops,$(CHANNEL_NETLIST)) +verilator+rand+reset+2
	@echo "scan shift of dahlgren_ec in $(TOP_NETLIST) with the channel"
	$(call verilate,scan_shift_tb,$(CHECKS)/scan/dahlgren_ec,+define+CHAINS=8 +define+DUT=dahlgren_ec $(SCAN_CELLS) $(CHANNEL_NETLIST) $(TOP_NETLIST) checks/scan_shift_tb.sv)
	@$(CHECKS)/scan/dahlgren_ec/Vscan_shift_tb +flops=$$(( $(call scan_flops,$(TOP_NETLIST)) + 4 * $(call scan_flops,$(CHANNEL_NETLIST)) )) +verilator+rand+reset+2

# Four-state run of the top RTL, then of both final netlists
XSTATE_MODELS := -v $(KIT_MODELS)/sg13g2_stdcell.v -v $(KIT_MODELS)/sg13g2_udp.v \
  $(foreach m,$(ALL_SRAMS),$(SRAM_MODELS)/$(m).v) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
own-xstate:
	@echo "four-state run of the RTL"
	$(call simulate,xstate_tb,$(CHECKS)/xstate/rtl,$(TOP_RTL) $(XSTATE_MODELS) checks/xstate_tb.sv)
	@for netlist in $(CHANNEL_NETLIST) $(TOP_NETLIST); do \
	  test -f $$netlist || { echo "xstate: FAIL, missing $$netlist"; exit 1; }; done
	@echo "four-state run of the netlists"
	$(call simulate,xstate_tb,$(CHECKS)/xstate/netlist,-nospecify $(TOP_NETLIST) $(CHANNEL_NETLIST) $(XSTATE_MODELS) checks/xstate_tb.sv)

# Flat timing of both levels in each mode and corner
flat_env = CHANNEL_NETLIST=$(TIMED_CHANNEL_NETLIST) TOP_NETLIST=$(TIMED_TOP_NETLIST) THREADS=$(THREADS) \
  CHANNEL_SPEF=$(call spef,ec_channel,$(1)) TOP_SPEF=$(call spef,dahlgren_ec,$(1)) CORNER=$(1) MODE=$(2)

# Run one flat session: script, corner, mode, report folder, log name
define flat_run
$(call flat_env,$(2),$(3)) REPORT_DIR=$(4) $(PNR) -exit $(1) > $(4)/$(5).log 2>&1 || failed=1; \
grep -E '^(flat design|flat timing|clock targets)' $(4)/$(5).log || tail -5 $(4)/$(5).log;
endef

own-flat-timing:
	@mkdir -p $(CHECKS)/flat
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_run,checks/flat_timing.tcl,$(corner),$(mode),$(CHECKS)/flat,$(mode)_$(corner)))) \
	exit $$failed

# Clock insertion, tap spread and skew, flat, at both corners
own-clock-targets:
	@mkdir -p $(CHECKS)/clock
	@failed=0; \
	$(foreach corner,slow fast,$(call flat_run,checks/clock_targets.tcl,$(corner),func,$(CHECKS)/clock,$(corner))) \
	exit $$failed

# Hold buffer area of each level
own-hold-buffers:
	@mkdir -p $(CHECKS)/hold
	@failed=0; \
	DEF=$(CHANNEL_DEF) BLOCK_LEFS="" $(PNR) -exit checks/hold_buffers.tcl > $(CHECKS)/hold/ec_channel.log 2>&1 || failed=1; \
	grep '^hold buffers' $(CHECKS)/hold/ec_channel.log || tail -5 $(CHECKS)/hold/ec_channel.log; \
	DEF=$(TOP_DEF) BLOCK_LEFS=$(CHANNEL_LEF) $(PNR) -exit checks/hold_buffers.tcl > $(CHECKS)/hold/dahlgren_ec.log 2>&1 || failed=1; \
	grep '^hold buffers' $(CHECKS)/hold/dahlgren_ec.log || tail -5 $(CHECKS)/hold/dahlgren_ec.log; \
	exit $$failed

# Partition utilization against its start
own-utilization:
	@mkdir -p $(CHECKS)
	@status=0; \
	DEF=$(CHANNEL_DEF) SYNTH_NETLIST=$(CHANNEL_SYNTH) $(PNR) -exit checks/utilization.tcl \
	  > $(CHECKS)/utilization.log 2>&1 || status=$$?; \
	grep '^utilization' $(CHECKS)/utilization.log || tail -5 $(CHECKS)/utilization.log; \
	exit $$status

# IR drop of both levels added, from each level's sign-off report
own-ir-drop:
	@tclsh checks/ir_drop.tcl ec_channel $(SIGNOFF_OUT)/ec_channel/report.json dahlgren_ec $(SIGNOFF_OUT)/dahlgren_ec/report.json

# TopMetal2 spacing beside wide lines in the top's GDS
own-tm2-spacing:
	@$(PYTHON_EXE) checks/tm2_spacing.py $(TOP_GDS)

# Clock slew at every tree pin, where an SDC limits it
CLOCK_SLEW_LIMIT = $(shell tclsh checks/clock_slew_limit.tcl constraints/*.sdc)
slew_blocks_ec_channel :=
slew_blocks_dahlgren_ec = $(BUILD)/ec_channel/abstract/ec_channel_$(1).lib

# Run one level's slew session: level, mode, corner
define slew_run
LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=constraints/$(1).$(2).sdc CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
  NETLIST=$(SIGNOFF_OUT)/$(1)/layout/final.v SPEF=$(call spef,$(1),$(3)) BLOCK_LIBS="$(call slew_blocks_$(1),$(3))" \
  THREADS=$(THREADS) $(PNR) -exit checks/clock_slew.tcl > $(CHECKS)/slew/$(1)_$(2)_$(3).log 2>&1 || failed=1; \
grep '^clock slew' $(CHECKS)/slew/$(1)_$(2)_$(3).log || tail -5 $(CHECKS)/slew/$(1)_$(2)_$(3).log;
endef

own-clock-slew:
	@mkdir -p $(CHECKS)/slew
	@if [ -z "$(CLOCK_SLEW_LIMIT)" ]; then \
	  echo "clock slew: does not apply, since no SDC limits slew on clock paths (set_max_transition -clock_path)"; \
	  exit 0; \
	fi; \
	failed=0; \
	$(foreach level,ec_channel dahlgren_ec,$(foreach mode,func shift,$(foreach corner,slow fast,$(call slew_run,$(level),$(mode),$(corner))))) \
	exit $$failed

# Equivalence of the last netlist of the CI flow with the RTL
# The placed channel is proved with the test controls held at 0 and the scan
# outputs taken off, since the RTL only ties them to 0.
EQUIV := $(BUILD)/equiv/ec_channel
$(EQUIV)/synth/synth.v: $(BUILD)/ec_channel/synth.stamp
	$(call synthesize_stages,$(EQUIV)/synth,ec_channel,$(CHANNEL_RTL),constraints/ec_channel.func.sdc,COMPLEX_MULTIPLIERS=$(COMPLEX_MULTIPLIERS),,$(CHANNEL_SRAMS))
ci-equiv: $(BUILD)/ec_channel/place.odb $(EQUIV)/synth/synth.v
	@cmp -s $(EQUIV)/synth/synth.v $(BUILD)/ec_channel/synth.v || echo "equivalence: note, the stages come from a netlist that differs from the placed one's"
	@tclsh checks/remove_ports.tcl $(BUILD)/ec_channel/place.v $(EQUIV)/netlist.v scan_out
	$(call prove_equal,$(EQUIV),ec_channel,$(CHANNEL_RTL),$(EQUIV)/netlist.v,$(CHANNEL_SRAMS),$(EQUIV)/synth/stages,scan_en test_mode,scan_out)

.PHONY: own-checks own-scan-shift own-xstate own-flat-timing own-clock-targets own-hold-buffers \
  own-utilization own-ir-drop own-tm2-spacing own-clock-slew ci-equiv
