# Project checks beside sign-off

CHECKS := $(BUILD)/checks
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ALL_SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
corner_slow := slow_1p08V_125C
corner_typ := typ_1p20V_25C
corner_fast := fast_1p32V_m40C

# Sign-off output folder of each level
CHANNEL_RUN ?= $(CHANNEL_CONFIG)
TOP_RUN ?= $(TOP_CONFIG)
run_ec_channel = $(CHANNEL_RUN)
run_dahlgren_ec = $(TOP_RUN)

# Layouts of each level, from the flow and from sign-off's extraction
CHANNEL_NETLIST ?= $(BUILD)/ec_channel/final.v
TOP_NETLIST ?= $(BUILD)/dahlgren_ec/final.v
CHANNEL_DEF ?= $(BUILD)/ec_channel/final.def
TOP_DEF ?= $(BUILD)/dahlgren_ec/final.def
TOP_GDS ?= $(BUILD)/dahlgren_ec/final.gds
CHANNEL_VIEWS ?= $(BUILD)/ec_channel/abstract
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/ec_channel.lef
CHANNEL_SYNTH ?= $(BUILD)/ec_channel/synth.v
TIMED_CHANNEL_NETLIST ?= $(SIGNOFF_OUT)/$(CHANNEL_RUN)/layout/final.v
TIMED_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(TOP_RUN)/layout/final.v
spef = $(SIGNOFF_OUT)/$(run_$(1))/parasitics/$(corner_$(2)).spef
timed_netlist = $(SIGNOFF_OUT)/$(run_$(1))/layout/final.v
channel_lib = $(CHANNEL_VIEWS)/ec_channel_$(1).lib

# RTL of the four-state run and of the top's proof
XSTATE_RTL ?= $(TOP_RTL)
TOP_PROOF_RTL ?= $(TOP_RTL)

# Spare cells that a metal-only change has put to use, one list per level
USED_SPARES ?=
TOP_USED_SPARES ?=

OWN_CHECKS := own-scan-shift own-xstate own-flat-timing own-clock-targets own-hold-buffers own-repair-paths \
  own-repair-paths-fault own-utilization own-ir-drop own-tm2-spacing own-clock-slew own-antenna ci-equiv own-equiv-top \
  own-views own-views-fault own-power own-power-fault own-reset-mux own-reset-mux-fault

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
	@echo "four-state run of the RTL in $(dir $(firstword $(XSTATE_RTL)))"
	$(call simulate,xstate_tb,$(CHECKS)/xstate/rtl,$(XSTATE_RTL) $(XSTATE_MODELS) checks/xstate_tb.sv)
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

# Five worst setup and hold paths of each level and of the flat design, slow corner
PATHS := $(CHECKS)/paths
path_blocks_ec_channel :=
path_blocks_dahlgren_ec = $(call channel_lib,$(1))
define paths_run
LEVEL=$(1) MODE=func CORNER=slow REPORT_DIR=$(PATHS) NETLIST=$(call timed_netlist,$(1)) \
  SPEF=$(call spef,$(1),slow) BLOCK_LIBS="$(call path_blocks_$(1),slow)" THREADS=$(THREADS) \
  $(PNR) -exit scripts/worst_paths.tcl > $(PATHS)/$(1).log 2>&1 || failed=1; \
grep '^worst paths' $(PATHS)/$(1).log || tail -5 $(PATHS)/$(1).log;
endef
worst-paths:
	@mkdir -p $(PATHS)
	@failed=0; \
	$(call paths_run,ec_channel) \
	$(call paths_run,dahlgren_ec) \
	$(call flat_env,slow,func) LEVEL=flat REPORT_DIR=$(PATHS) $(PNR) -exit scripts/worst_paths.tcl > $(PATHS)/flat.log 2>&1 || failed=1; \
	grep '^worst paths' $(PATHS)/flat.log || tail -5 $(PATHS)/flat.log; \
	python3 scripts/path_breakdown.py $(foreach level,ec_channel dahlgren_ec flat,$(foreach check,setup hold,$(PATHS)/$(level)_func_slow_$(check).json)) \
	  $(foreach bank,0 1 2 3,$(PATHS)/dahlgren_ec_func_slow_bank$(bank)_setup.json) \
	  | tee $(PATHS)/breakdown.txt || failed=1; \
	exit $$failed

# Setup endpoints under zero of each level and of the flat design, by start and end group
path-groups: worst-paths
	@python3 scripts/path_groups.py $(foreach level,ec_channel dahlgren_ec flat,$(PATHS)/$(level)_func_slow_failing.json) \
	  | tee $(PATHS)/groups.txt
.PHONY: worst-paths path-groups

# Each SRAM's read pins, the cells at them and the reason for each buffer, at placement and at sign-off
SRAM_PATHS := $(CHECKS)/sram
sram_lefs_ec_channel :=
sram_lefs_dahlgren_ec = $(CHANNEL_LEF)
define sram_run
LEVEL=$(1) THREADS=$(THREADS) BUILD_DIR=$(BUILD)/$(1) BLOCK_LIBS="$(call path_blocks_$(1),slow)" BLOCK_LEFS="$(sram_lefs_$(1))" $(2) \
  $(PNR) -exit scripts/sram_read_paths.tcl > $(SRAM_PATHS)/$(1)_$(3).log 2>&1 || failed=1; \
grep '^sram read' $(SRAM_PATHS)/$(1)_$(3).log || tail -5 $(SRAM_PATHS)/$(1)_$(3).log;
endef
sram-read-paths:
	@mkdir -p $(SRAM_PATHS)
	@failed=0; \
	$(foreach level,ec_channel dahlgren_ec,$(call sram_run,$(level),DATABASE=$(BUILD)/$(level)/place.odb,place) \
	  $(call sram_run,$(level),DEF=$(dir $(call timed_netlist,$(level)))final.def SPEF=$(call spef,$(level),slow),signoff)) \
	exit $$failed
.PHONY: sram-read-paths

# The same report on the placed channel with a needless buffer at one read pin, which must fail
SRAM_FAULT := $(SRAM_PATHS)/fault
sram-read-paths-fault: $(BUILD)/ec_channel/place.odb
	@mkdir -p $(SRAM_FAULT)
	@LEVEL=ec_channel THREADS=$(THREADS) DATABASE=$< OUTPUT=$(SRAM_FAULT)/place.odb \
	  $(PNR) -exit checks/sram_buffer_fault.tcl > $(SRAM_FAULT)/insert.log 2>&1 || { tail -5 $(SRAM_FAULT)/insert.log; exit 1; }
	@grep '^sram fault' $(SRAM_FAULT)/insert.log
	@failed=0; $(call sram_run,ec_channel,DATABASE=$(SRAM_FAULT)/place.odb,fault) \
	if [ $$failed = 1 ] && grep -q 'sram_fault_buffer[0-9]* at .* has no reason' $(SRAM_PATHS)/ec_channel_fault.log; then \
	  echo "sram read paths fault: the needless buffer failed the report, as it must"; \
	else \
	  echo "sram read paths fault: FAIL, the report did not fault the needless buffer"; exit 1; \
	fi
.PHONY: sram-read-paths-fault

# Timing views against flat timing, at every partition pin and top port
# The channel half times the top on the channel's views, the top half a wrapper that
# holds only the top's view, with the top's hand-off constraints; both against flat
# timing, in both modes at every corner of the views. A pin that breaks the rule fails
# the check.
VIEWS := $(CHECKS)/views
VIEW_CHECK_CORNERS := slow typ fast
VIEW_CHANNEL_DIR ?= $(BUILD)/ec_channel/views
VIEW_TOP_DIR ?= $(BUILD)/dahlgren_ec/views
VIEW_EXCEPTIONS := checks/view_exceptions.txt
view_channel_lib = $(VIEW_CHANNEL_DIR)/ec_channel_$(2)_$(1).lib
view_top_lib = $(VIEW_TOP_DIR)/dahlgren_ec_$(2)_$(1).lib
view_env_flat_channel = $(call flat_env,$(1),$(2)) HALF=channel
view_env_flat_top = $(call flat_env,$(1),$(2)) HALF=top
view_env_views = NETLIST=$(TIMED_TOP_NETLIST) SPEF=$(call spef,dahlgren_ec,$(1)) \
  BLOCK_LIB=$(call view_channel_lib,$(1),$(2)) CORNER=$(1) MODE=$(2) THREADS=$(THREADS)
view_env_wrapper = NETLIST=$(TIMED_TOP_NETLIST) TOP_LIB=$(call view_top_lib,$(1),$(2)) \
  HANDOFF_SDC=$(VIEWS)/handoff/dahlgren_ec.$(2).sdc CORNER=$(1) MODE=$(2) THREADS=$(THREADS)

# Run one session: kind flat, views or wrapper, corner, mode, report folder, other settings
define view_run
$(call view_env_$(1),$(2),$(3)) $(5) SESSION=$(firstword $(subst _, ,$(1))) REPORT_DIR=$(4) $(PNR) -exit checks/view_timing.tcl > $(4)/$(1)_$(3)_$(2).log 2>&1 || failed=1; \
grep -E '^(view timing|flat design|Error)' $(4)/$(1)_$(3)_$(2).log || tail -5 $(4)/$(1)_$(3)_$(2).log;
endef

# Compare one half: half, corner, mode, report folder
define view_compare
SESSION=compare HALF=$(1) CORNER=$(2) MODE=$(3) REPORT_DIR=$(4) EXCEPTIONS=$(VIEW_EXCEPTIONS) tclsh checks/view_timing.tcl || failed=1;
endef

# Hand-off constraints of the top in one mode, written as make handoff writes them
# They resolve the budget reference at slow and fast only. The wrapper takes the reference
# pins out, so the typical comparison reads the same copy.
define view_handoff_sdc
mkdir -p $(VIEWS)/handoff; \
LEVEL=dahlgren_ec MODE=$(1) SDC=constraints/dahlgren_ec.$(1).sdc SDC_BUDGETS=$(SIGNOFF_DIR)/sdc.tcl \
  NETLIST=$(TIMED_TOP_NETLIST) SRAMS="$(TOP_SRAMS)" THREADS=$(THREADS) \
  SPEFS="$(foreach corner,slow fast,$(corner) $(call spef,dahlgren_ec,$(corner)))" \
  BLOCK_VIEWS="$(foreach corner,slow fast,$(corner) $(call view_channel_lib,$(corner),func))" \
  REFERENCE=$(VIEWS)/handoff/dahlgren_ec.$(1).reference OUTPUT=$(VIEWS)/handoff/dahlgren_ec.$(1).sdc \
  $(PNR) -exit scripts/handoff_sdc.tcl > $(VIEWS)/handoff/dahlgren_ec.$(1).log 2>&1 || failed=1; \
grep '^handoff sdc' $(VIEWS)/handoff/dahlgren_ec.$(1).log || tail -5 $(VIEWS)/handoff/dahlgren_ec.$(1).log;
endef

own-views: $(foreach mode,func shift,$(foreach corner,$(VIEW_CHECK_CORNERS),$(call view_channel_lib,$(corner),$(mode)) $(call view_top_lib,$(corner),$(mode))))
	@mkdir -p $(VIEWS)
	@rm -f $(VIEWS)/*.pins $(VIEWS)/compare_*.txt
	@failed=0; \
	$(foreach mode,func shift,$(call view_handoff_sdc,$(mode))) \
	$(foreach mode,func shift,$(foreach corner,$(VIEW_CHECK_CORNERS),\
	  $(call view_run,views,$(corner),$(mode),$(VIEWS)) $(call view_run,flat_channel,$(corner),$(mode),$(VIEWS)) \
	  $(call view_run,wrapper,$(corner),$(mode),$(VIEWS)) $(call view_run,flat_top,$(corner),$(mode),$(VIEWS)) \
	  $(call view_compare,channel,$(corner),$(mode),$(VIEWS)) $(call view_compare,top,$(corner),$(mode),$(VIEWS)))) \
	exit $$failed
.PHONY: own-views

# Terms between the channel's views and flat timing, for the run record
# The top is timed on five channel views at u_channel0's pins: release 1.3's, the same on
# sign-off's extraction, that without derates, that with the driving cells kept, and
# release 1.4's. This is a measurement, not a check.
VIEW_TERMS := $(VIEWS)/terms
VIEW_TERM_PINS := chain_in_valid frame_start link_fetch link_block[0] link_dn_valid link_dn_data[0] \
  link_up_valid link_up_data[0] chain_in_data[0] chain_out_valid chain_out_data[0] cancel_valid cancel_sample[0] \
  rx_valid rx_sample[0] tx_valid tx_sample[0] rst_n
view_term_lib_release13 = $(CHANNEL_VIEWS)/ec_channel_$(1).lib
view_term_lib_on = $(VIEW_CHANNEL_DIR)/sessions/ec_channel_func_$(1)_on.lib
view_term_lib_off = $(VIEW_CHANNEL_DIR)/sessions/ec_channel_func_$(1)_off.lib
view_term_lib_drivers = $(VIEW_TERMS)/ec_channel_func_$(1)_drivers.lib
view_term_lib_new = $(call view_channel_lib,$(1),func)

view-terms: $(foreach corner,slow fast,$(call view_channel_lib,$(corner),func) $(call view_term_lib_on,$(corner)))
	@mkdir -p $(VIEW_TERMS)
	@failed=0; \
	$(foreach corner,slow fast,\
	  LEVEL=ec_channel MODE=func CORNER=$(corner) DERATES=on DRIVING_CELLS=keep THREADS=$(THREADS) \
	    OUTPUT=$(call view_term_lib_drivers,$(corner)) CHANNEL_NETLIST=$(TIMED_CHANNEL_NETLIST) \
	    CHANNEL_SPEF=$(call spef,ec_channel,$(corner)) $(PNR) -exit scripts/timing_view.tcl > $(VIEW_TERMS)/drivers_$(corner).log 2>&1 || failed=1; \
	  $(foreach variant,release13 on off drivers new,mkdir -p $(VIEW_TERMS)/$(variant); \
	    $(call view_run,views,$(corner),func,$(VIEW_TERMS)/$(variant),BLOCK_LIB=$(call view_term_lib_$(variant),$(corner)))) \
	  $(call view_run,flat_channel,$(corner),func,$(VIEW_TERMS)/new)) \
	test $$failed = 0; \
	python3 scripts/view_terms.py --folder $(VIEW_TERMS) --view $(VIEW_CHANNEL_DIR)/ec_channel_func_CORNER.lib \
	  --pins $(VIEW_TERM_PINS) --output $(VIEW_TERMS)/terms.txt
.PHONY: view-terms

# Show that the view check fails on views that do not bound flat timing
# Release 1.3's channel views in mode func, and shift views of each level written without
# derates, at every corner of the check. Each must break the rule, so this target fails
# only if one passes.
VIEW_FAULT := $(VIEWS)/fault
view_fault_func_channel = $(CHANNEL_VIEWS)/ec_channel_$(1).lib
view_fault_shift_channel = $(VIEW_CHANNEL_DIR)/sessions/ec_channel_shift_$(1)_off.lib
view_fault_shift_top = $(VIEW_TOP_DIR)/sessions/dahlgren_ec_shift_$(1)_off.lib
view_fault_session_channel = views
view_fault_session_top = wrapper
view_fault_lib_channel = BLOCK_LIB
view_fault_lib_top = TOP_LIB

# Run one fault: mode, half, corner
define view_fault
mkdir -p $(VIEW_FAULT)/$(1)_$(2); \
echo "view fault: $(1) $(2) half, $(3) corner"; \
failed=0; \
$(call view_run,$(view_fault_session_$(2)),$(3),$(1),$(VIEW_FAULT)/$(1)_$(2),\
  $(view_fault_lib_$(2))=$(call view_fault_$(1)_$(2),$(3)) HANDOFF_SDC=$(VIEWS)/handoff/dahlgren_ec.$(1).sdc) \
$(call view_run,flat_$(2),$(3),$(1),$(VIEW_FAULT)/$(1)_$(2)) \
SESSION=compare HALF=$(2) CORNER=$(3) MODE=$(1) REPORT_DIR=$(VIEW_FAULT)/$(1)_$(2) EXCEPTIONS=$(VIEW_EXCEPTIONS) \
  tclsh checks/view_timing.tcl > $(VIEW_FAULT)/$(1)_$(2)/compare_$(3).log 2>&1 || true; \
grep -E 'FAIL|PASS' $(VIEW_FAULT)/$(1)_$(2)/compare_$(3).log | tail -1; \
if grep -q 'pin checks break the rule' $(VIEW_FAULT)/$(1)_$(2)/compare_$(3).log && [ $$failed = 0 ]; then \
  echo "view fault: $(1) $(2) at $(3) broke the rule, as it must"; \
else \
  echo "view fault: $(1) $(2) at $(3) did not break the rule"; passed=1; \
fi;
endef

own-views-fault: $(foreach corner,$(VIEW_CHECK_CORNERS),$(call view_fault_shift_channel,$(corner)) $(call view_fault_shift_top,$(corner)))
	@rm -rf $(VIEW_FAULT)
	@passed=0; failed=0; \
	$(call view_handoff_sdc,shift) \
	$(foreach corner,$(VIEW_CHECK_CORNERS),$(call view_fault,func,channel,$(corner)) $(call view_fault,shift,channel,$(corner)) \
	  $(call view_fault,shift,top,$(corner))) \
	exit $$passed
.PHONY: own-views-fault

# Clock insertion, tap spread and skew, flat, at both corners
own-clock-targets:
	@mkdir -p $(CHECKS)/clock
	@failed=0; \
	$(foreach corner,slow fast,$(call flat_run,checks/clock_targets.tcl,$(corner),func,$(CHECKS)/clock,$(corner))) \
	exit $$failed

# Clock arrival of the top's spine registers by group, and of the partition registers
# that launch into the gated link-up and chain registers, flat, at both corners
# This is a measurement for the run records, not a check. Another build's sign-off runs
# can be measured with SIGNOFF_OUT.
SPINE_ARRIVALS := $(CHECKS)/spine
spine-arrivals:
	@mkdir -p $(SPINE_ARRIVALS)
	@failed=0; \
	$(foreach corner,slow fast,$(call flat_env,$(corner),func) REPORT_DIR=$(SPINE_ARRIVALS) \
	  $(PNR) -exit scripts/spine_arrivals.tcl > $(SPINE_ARRIVALS)/$(corner).log 2>&1 || failed=1; \
	  grep '^spine arrivals' $(SPINE_ARRIVALS)/$(corner).log || tail -5 $(SPINE_ARRIVALS)/$(corner).log;) \
	exit $$failed
.PHONY: spine-arrivals

# Hold buffer area of each level
own-hold-buffers:
	@mkdir -p $(CHECKS)/hold
	@failed=0; \
	DEF=$(CHANNEL_DEF) BLOCK_LEFS="" USED_SPARES=$(USED_SPARES) $(PNR) -exit checks/hold_buffers.tcl > $(CHECKS)/hold/ec_channel.log 2>&1 || failed=1; \
	grep '^hold buffers' $(CHECKS)/hold/ec_channel.log || tail -5 $(CHECKS)/hold/ec_channel.log; \
	DEF=$(TOP_DEF) BLOCK_LEFS=$(CHANNEL_LEF) USED_SPARES=$(TOP_USED_SPARES) $(PNR) -exit checks/hold_buffers.tcl > $(CHECKS)/hold/dahlgren_ec.log 2>&1 || failed=1; \
	grep '^hold buffers' $(CHECKS)/hold/dahlgren_ec.log || tail -5 $(CHECKS)/hold/dahlgren_ec.log; \
	exit $$failed

# Cells that the repairs of both levels added or resized, each held to its recorded cause
# The layout flow lists them stage by stage with a snapshot of what each repair was
# asked to mend, and the check times the final database in both modes at both corners.
REPAIR_PATHS := $(CHECKS)/repairs
REPAIR_LEVELS := ec_channel dahlgren_ec
REPAIR_STAGES := place clock route eco
repair_lists = $(foreach stage,$(REPAIR_STAGES),$(2)/$(stage).repairs)

# Run the check: level, database, list folder, report stem, snapshot folder (the stages' if empty)
define repair_paths_run
LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) DATABASE=$(2) SPEF=$(BUILD)/$(1)/final.spef \
  REPAIR_LISTS="$(call repair_lists,$(1),$(3))" SNAPSHOT_DIR=$(or $(5),$(BUILD)/$(1)/reports) REPORT=$(4).txt \
  $(PNR) -exit checks/repair_paths.tcl > $(4).log 2>&1 && grep -q "^repair paths: $(1) PASS" $(4).log
endef

own-repair-paths:
	@mkdir -p $(REPAIR_PATHS)
	@failed=""; \
	for level in $(REPAIR_LEVELS); do \
	  echo "repair paths: $$level, $(BUILD)/$$level/final.odb"; \
	  start=$$(date +%s); \
	  $(call repair_paths_run,$$level,$(BUILD)/$$level/final.odb,$(BUILD)/$$level/reports,$(REPAIR_PATHS)/$$level) || failed="$$failed $$level"; \
	  grep '^repair paths' $(REPAIR_PATHS)/$$level.log || tail -5 $(REPAIR_PATHS)/$$level.log; \
	  echo "repair paths: $$level took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "repair paths: FAIL at$$failed"; exit 1; fi; \
	echo "repair paths: PASS at $(REPAIR_LEVELS)"

# The same check on copies of each final database, each with one false entry appended
# to a copy of the lists: a setup upsizing on a path with slack to spare, two delay
# cells before an endpoint that meets hold without them, and a buffer on the first
# net of test_mode's buffer tree that no design snapshot lists, listed as design
# repair. Each must be refused by its own rule, and nothing else. A level whose setup
# repair never ran gets a setup snapshot of the fault's own beside copies of the
# stages' snapshots.
REPAIR_FAULT := $(REPAIR_PATHS)/fault
REPAIR_FAULTS := setup hold constant
repair_fault_reason_setup := no late path
repair_fault_reason_hold := meets hold without the chain
repair_fault_reason_constant := constant in both modes\|not listed in
repair_fault_rule_setup := setup
repair_fault_rule_hold := hold
repair_fault_rule_constant := design

# Insert one fault and run the check on it: level, fault
define repair_fault_run
folder=$(REPAIR_FAULT)/$(1)/$(2); mkdir -p $$folder; \
echo "repair path fault: $(1), $(2)"; \
if ! LEVEL=$(1) FAULT=$(2) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) DATABASE=$(BUILD)/$(1)/final.odb \
  SPEF=$(BUILD)/$(1)/final.spef REPAIR_LISTS="$(call repair_lists,$(1),$(BUILD)/$(1)/reports)" \
  SNAPSHOT_DIR=$(BUILD)/$(1)/reports OUTPUT_DIR=$$folder \
  $(PNR) -exit checks/repair_path_fault.tcl > $$folder/insert.log 2>&1; then \
  tail -5 $$folder/insert.log; failed="$$failed $(1)/$(2)"; \
else \
  grep '^repair path fault' $$folder/insert.log; \
  if $(call repair_paths_run,$(1),$$folder/final.odb,$$folder/lists,$$folder/check,$$folder/snapshots); then \
    echo "repair path fault: FAIL, the check passed with the fault"; failed="$$failed $(1)/$(2)"; \
  else \
    $(call repair_paths_run,$(1),$(BUILD)/$(1)/final.odb,$(BUILD)/$(1)/reports,$$folder/baseline) || true; \
    awk '$$9 == "fail" { print $$4 }' $$folder/baseline.txt | sort > $$folder/baseline_refused.txt; \
    awk '$$9 == "fail" { print $$4 }' $$folder/check.txt | sort > $$folder/refused.txt; \
    grep -v '^#' $$folder/cells.txt | sort > $$folder/expected.txt; \
    missing=$$(comm -13 $$folder/refused.txt $$folder/expected.txt | wc -l); \
    others=$$(comm -23 $$folder/refused.txt $$folder/expected.txt | comm -23 - $$folder/baseline_refused.txt | wc -l); \
    reasons=$$(for cell in $$(cat $$folder/expected.txt); do awk -v cell=$$cell '$$4 == cell' $$folder/check.txt; done \
      | grep -c '$(repair_fault_reason_$(2))' || true); \
    echo "repair path fault: $$(( $$(wc -l < $$folder/expected.txt) - missing )) of $$(wc -l < $$folder/expected.txt) fault cells refused, $$reasons by the $(repair_fault_rule_$(2)) rule, $$others other cells refused beyond the $$(wc -l < $$folder/baseline_refused.txt) that the unchanged layout has"; \
    if [ $$missing -ne 0 ] || [ $$reasons -ne $$(wc -l < $$folder/expected.txt) ] || [ $$others -ne 0 ]; then \
      failed="$$failed $(1)/$(2)"; \
    fi; \
  fi; \
fi;
endef

own-repair-paths-fault:
	@failed=""; \
	$(foreach level,$(REPAIR_LEVELS),$(foreach fault,$(REPAIR_FAULTS),$(call repair_fault_run,$(level),$(fault)))) \
	if [ -n "$$failed" ]; then echo "repair path fault: FAIL at$$failed"; exit 1; fi; \
	echo "repair path fault: every fault refused by its rule alone, as it must"

# The top's reset mux in mode func: the partitions' reset net equals the pipe's second
# stage whatever rst_n does, which the false path from rst_n in the top's constraints
# rests on. The proof reads the synthesized netlist, which sign-off's equivalence check
# holds equal to the RTL and to the layout's netlist.
RESET_MUX := $(CHECKS)/reset-mux
reset_mux_run = python3 checks/reset_mux.py --netlist $(BUILD)/dahlgren_ec/synth.v --channel $(BUILD)/ec_channel/synth.v \
  --cells $(CHECKS)/cells/cells.v $(CHECKS)/cells/srams.v tb/cells/sg13g2_slgcp_1.sv --work $(RESET_MUX) --test-mode $(1)
own-reset-mux: $(SCAN_CELLS) $(BUILD)/dahlgren_ec/synth.v $(BUILD)/ec_channel/synth.v
	@$(call reset_mux_run,0)

# Show the proof failing with test_mode at 1, where the mux passes rst_n
own-reset-mux-fault: $(SCAN_CELLS) $(BUILD)/dahlgren_ec/synth.v $(BUILD)/ec_channel/synth.v
	@mkdir -p $(RESET_MUX)
	@if $(call reset_mux_run,1) > $(RESET_MUX)/fault.log; then \
	  cat $(RESET_MUX)/fault.log; echo "reset mux fault: FAIL, the proof passed with test_mode at 1"; exit 1; fi
	@grep -q "differs from" $(RESET_MUX)/fault.log || { cat $(RESET_MUX)/fault.log; echo "reset mux fault: FAIL, the proof did not finish"; exit 1; }
	@echo "reset mux fault: pass, the proof fails with test_mode at 1"

.PHONY: own-reset-mux own-reset-mux-fault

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
	@tclsh checks/ir_drop.tcl ec_channel $(SIGNOFF_OUT)/$(CHANNEL_RUN)/report.json dahlgren_ec $(SIGNOFF_OUT)/$(TOP_RUN)/report.json

# IR drop of the top fed from bump arrays, added to the channel's
# Sign-off feeds every TopMetal2 strap, so each pitch gets a configuration of its own in
# the build folder that feeds only the strap points under its bumps.
BUMP_PITCHES := 150 200
IR_BUMPS := $(BUILD)/ir-bumps
ir-bumps:
	@mkdir -p $(IR_BUMPS)
	@failed=""; \
	for pitch in $(BUMP_PITCHES); do \
	  config=$(IR_BUMPS)/dahlgren_ec.bump$$pitch.toml; \
	  echo "== bump pitch $$pitch um"; \
	  python3 scripts/bump_sources.py $(TOP_DEF) $$pitch $$config --include signoff/$(TOP_CONFIG).toml && signoff validate $$config \
	    || { failed="$$failed $$pitch"; continue; }; \
	  signoff run $$config --only ir --out $(IR_BUMPS)/out$$pitch -j $(THREADS) -v || failed="$$failed $$pitch"; \
	  tclsh checks/ir_drop.tcl ec_channel $(SIGNOFF_OUT)/$(CHANNEL_RUN)/report.json \
	    dahlgren_ec $(IR_BUMPS)/out$$pitch/report.json || failed="$$failed $$pitch"; \
	done; \
	if [ -n "$$failed" ]; then echo "ir bumps: FAIL at$$failed um"; exit 1; fi; \
	echo "ir bumps: PASS at $(BUMP_PITCHES) um"
.PHONY: ir-bumps

# Antenna ratios of the merged top, counting a diode only from the metal that joins it
# The kit's deck counts a diode that only a higher metal joins for every layer of the
# net, and sign-off reads the partitions as abstracts, so the top's wires into a
# partition pin are judged here. The stricter deck is made from the kit's at run time.
ANTENNA := $(CHECKS)/antenna
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
$(ANTENNA)/strict.drc: $(KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@
	@test $$(grep -c 'area(d) > 0.16 ? 0' $@) -eq 1 || { echo "antenna: FAIL, the kit's deck no longer takes the edit"; exit 1; }

# Run a deck on a layout: deck, GDS, top cell, report
antenna_run = klayout -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(4)) > $(4:.lyrdb=.log) 2>&1

own-antenna: $(ANTENNA)/strict.drc
	@test -f $(TOP_GDS) || { echo "antenna: FAIL, missing $(TOP_GDS)"; exit 1; }
	@echo "antenna: stricter deck on $(TOP_GDS), about a quarter of an hour"
	@$(call antenna_run,$<,$(TOP_GDS),dahlgren_ec,$(ANTENNA)/dahlgren_ec.lyrdb) || { tail -5 $(ANTENNA)/dahlgren_ec.log; exit 1; }
	@python3 checks/antenna_markers.py $(ANTENNA)/dahlgren_ec.lyrdb

# Show the kit's deck passing, and the stricter one failing, a diode joined on Metal3
antenna-probe: $(ANTENNA)/strict.drc checks/antenna_probe.py
	@$(PYTHON_EXE) checks/antenna_probe.py $(ANTENNA)/probe.gds
	@$(call antenna_run,$(KIT_DECKS)/antenna.drc,$(ANTENNA)/probe.gds,antenna_probe,$(ANTENNA)/probe_kit.lyrdb)
	@echo "antenna probe: the kit's deck"; python3 checks/antenna_markers.py $(ANTENNA)/probe_kit.lyrdb || true
	@$(call antenna_run,$<,$(ANTENNA)/probe.gds,antenna_probe,$(ANTENNA)/probe_strict.lyrdb)
	@echo "antenna probe: the stricter deck"; python3 checks/antenna_markers.py $(ANTENNA)/probe_strict.lyrdb || true
.PHONY: own-antenna antenna-probe

# Workload power over both levels, from the top's run, which counts each channel
# with its own run's power, against the grade's limit
own-power:
	@python3 checks/power_total.py --channel $(SIGNOFF_OUT)/$(CHANNEL_RUN)/report.json \
	  --top $(SIGNOFF_OUT)/$(TOP_RUN)/report.json --max-mw $(POWER_LIMIT_MW)

# Show the power check failing on release 2.0's figures and on a report without them
# The speed grade's copy scales release 2.0's top figure to 150 MHz.
power_fault_top_mw_136 := 121.336
power_fault_top_mw_150 := 133.827
own-power-fault:
	@mkdir -p $(CHECKS)/power-fault
	@echo '{"checks": {"power": {"status": "pass"}}, "figures": {"power_mw": 24.785, "clock_power_mw": 4.014, "sequential_power_mw": 8.638, "combinational_power_mw": 4.356, "macro_power_mw": 7.777, "leakage_power_mw": 0.007}}' > $(CHECKS)/power-fault/channel.json
	@echo '{"checks": {"power": {"status": "pass"}}, "figures": {"power_mw": $(power_fault_top_mw_$(GRADE)), "clock_power_mw": 4.401, "sequential_power_mw": 8.405, "combinational_power_mw": 2.969, "macro_power_mw": 105.561, "leakage_power_mw": 0.004}}' > $(CHECKS)/power-fault/top.json
	@echo '{"checks": {"power": {"status": "pass"}}, "figures": {"power_mw": $(power_fault_top_mw_$(GRADE))}}' > $(CHECKS)/power-fault/top-short.json
	@if python3 checks/power_total.py --channel $(CHECKS)/power-fault/channel.json --top $(CHECKS)/power-fault/top.json --max-mw $(POWER_LIMIT_MW); then \
	  echo "power fault: FAIL, release 2.0's figures passed"; exit 1; fi
	@if python3 checks/power_total.py --channel $(CHECKS)/power-fault/channel.json --top $(CHECKS)/power-fault/top-short.json --max-mw $(POWER_LIMIT_MW); then \
	  echo "power fault: FAIL, a report without its groups passed"; exit 1; fi
	@echo "power fault: pass, the check fails on both"

.PHONY: own-power own-power-fault

# TopMetal2 spacing beside wide lines in the top's GDS
own-tm2-spacing:
	@$(PYTHON_EXE) checks/tm2_spacing.py $(TOP_GDS)

# Clock slew at every tree pin, where an SDC limits it
CLOCK_SLEW_LIMIT = $(shell tclsh checks/clock_slew_limit.tcl constraints/*.sdc)
slew_blocks_ec_channel :=
slew_blocks_dahlgren_ec = $(call channel_lib,$(1))

# Run one level's slew session: level, mode, corner
define slew_run
LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=constraints/$(1).$(2).sdc CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
  NETLIST=$(call timed_netlist,$(1)) SPEF=$(call spef,$(1),$(3)) BLOCK_LIBS="$(call slew_blocks_$(1),$(3))" \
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
# outputs taken off, since the RTL only ties them to 0, and without its spare cells.
EQUIV := $(BUILD)/equiv/ec_channel
$(EQUIV)/synth/synth.v: $(BUILD)/ec_channel/synth.stamp
	$(call synthesize_stages,$(EQUIV)/synth,ec_channel,$(CHANNEL_RTL),constraints/ec_channel.func.sdc,COMPLEX_MULTIPLIERS=$(COMPLEX_MULTIPLIERS),,$(CHANNEL_SRAMS))
ci-equiv: $(BUILD)/ec_channel/place.odb $(EQUIV)/synth/synth.v
	@cmp -s $(EQUIV)/synth/synth.v $(BUILD)/ec_channel/synth.v || echo "equivalence: note, the stages come from a netlist that differs from the placed one's"
	@tclsh checks/remove_ports.tcl $(BUILD)/ec_channel/place.v $(EQUIV)/netlist.v scan_out
	@USED_SPARES=$(USED_SPARES) tclsh checks/remove_spares.tcl $(EQUIV)/netlist.v $(EQUIV)/netlist.v
	$(call prove_equal,$(EQUIV),ec_channel,$(CHANNEL_RTL),$(EQUIV)/netlist.v,$(CHANNEL_SRAMS),$(EQUIV)/synth/stages,scan_en test_mode,scan_out,,900)

# Equivalence of the top's final netlist with its RTL, the partitions as black boxes
# The spare cells are taken out as for the channel. A lockup latch would leave the
# proof without an answer; the top has none, since its chains end in the partitions. The proof folder is a setting of its own, so that the fault probe below
# proves damaged copies against the same stages.
TOP_EQUIV := $(BUILD)/equiv/dahlgren_ec
TOP_PROOF ?= $(TOP_EQUIV)
$(TOP_EQUIV)/synth/synth.v: $(BUILD)/dahlgren_ec/synth.stamp
	$(call synthesize_stages,$(TOP_EQUIV)/synth,dahlgren_ec,$(TOP_RTL),constraints/dahlgren_ec.func.sdc,,ec_channel,$(TOP_SRAMS))
own-equiv-top: $(TOP_EQUIV)/synth/synth.v
	@test -f $(TOP_NETLIST) || { echo "equivalence: FAIL, missing $(TOP_NETLIST)"; exit 1; }
	@cmp -s $(TOP_EQUIV)/synth/synth.v $(BUILD)/dahlgren_ec/synth.v || echo "equivalence: note, the stages come from a netlist that differs from the laid out one's"
	@mkdir -p $(TOP_PROOF)
	@tclsh checks/remove_ports.tcl $(TOP_NETLIST) $(TOP_PROOF)/netlist.v scan_out
	@USED_SPARES=$(TOP_USED_SPARES) tclsh checks/remove_spares.tcl $(TOP_PROOF)/netlist.v $(TOP_PROOF)/netlist.v
	$(call prove_equal,$(TOP_PROOF),dahlgren_ec,$(TOP_PROOF_RTL),$(TOP_PROOF)/netlist.v,$(TOP_SRAMS),$(TOP_EQUIV)/synth/stages,scan_en test_mode,scan_out,ec_channel,300)

# Show the top's proof failing on a gate of another function and on an inverted output
# Each damaged netlist must fail the proof, so this target fails only if one passes.
TOP_FAULT := $(TOP_EQUIV)/fault
own-equiv-top-fault: $(TOP_EQUIV)/synth/synth.v
	@test -f $(TOP_NETLIST) || { echo "equivalence fault: FAIL, missing $(TOP_NETLIST)"; exit 1; }
	@mkdir -p $(TOP_FAULT)
	@sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(TOP_NETLIST) > $(TOP_FAULT)/gate.v
	@sed '/^ sg13g2_buf_[0-9]* /{N;s/^ sg13g2_buf_\([0-9]*\) \(.*\)\.X(rsp_valid)/ sg13g2_inv_\1 \2.Y(rsp_valid)/}' $(TOP_NETLIST) > $(TOP_FAULT)/output.v
	@for fault in gate output; do \
	  ! cmp -s $(TOP_NETLIST) $(TOP_FAULT)/$$fault.v || { echo "equivalence fault: no place for the $$fault fault in $(TOP_NETLIST)"; exit 1; }; \
	done
	@passed=0; \
	for fault in gate output; do \
	  echo "equivalence fault: $$fault, netlist $(TOP_FAULT)/$$fault.v"; \
	  diff $(TOP_NETLIST) $(TOP_FAULT)/$$fault.v | grep '^>' || true; \
	  if $(MAKE) --no-print-directory own-equiv-top TOP_NETLIST=$(TOP_FAULT)/$$fault.v TOP_PROOF=$(TOP_FAULT)/$$fault; then \
	    echo "equivalence fault: the $$fault netlist passed the proof"; passed=1; \
	  else \
	    echo "equivalence fault: the $$fault netlist failed the proof, as it must"; \
	  fi; \
	done; \
	exit $$passed

# Show the floorplan check failing on a port buffer moved away from its pin
# The buffer of one input port is moved 80 um into the die in a copy of the placed
# top. The check must fail on that port, so this target fails if it does not.
FLOORPLAN_FAULT := $(CHECKS)/floorplan_fault
FAULT_PORT ?= scan_in[7]
check-port-buffers-fault: $(BUILD)/dahlgren_ec/place.odb checks/move_port_buffer.tcl scripts/check_floorplan.tcl
	@mkdir -p $(FLOORPLAN_FAULT)
	@DATABASE=$< OUTPUT=$(FLOORPLAN_FAULT)/place.odb PORT='$(FAULT_PORT)' DISTANCE=80 THREADS=$(THREADS) \
	  $(PNR) -exit checks/move_port_buffer.tcl > $(FLOORPLAN_FAULT)/move.log 2>&1 || { tail -5 $(FLOORPLAN_FAULT)/move.log; exit 1; }
	@grep '^move port buffer' $(FLOORPLAN_FAULT)/move.log
	@status=0; \
	BUILD_DIR=$(BUILD)/dahlgren_ec THREADS=$(THREADS) LEVEL=dahlgren_ec DATABASE=$(FLOORPLAN_FAULT)/place.odb \
	  $(PNR) -exit scripts/check_floorplan.tcl > $(FLOORPLAN_FAULT)/check.log 2>&1 || status=$$?; \
	grep -E '^check port_buffers|^floorplan check' $(FLOORPLAN_FAULT)/check.log || tail -5 $(FLOORPLAN_FAULT)/check.log; \
	if [ $$status -ne 0 ] && grep '^check port_buffers: FAIL' $(FLOORPLAN_FAULT)/check.log | grep -qF '$(FAULT_PORT) '; then \
	  echo "floorplan fault: the check failed on $(FAULT_PORT), as it must"; \
	else \
	  echo "floorplan fault: the check did not fail on $(FAULT_PORT) (exit $$status)"; exit 1; \
	fi
.PHONY: check-port-buffers-fault

.PHONY: own-checks own-scan-shift own-xstate own-flat-timing own-clock-targets own-hold-buffers own-repair-paths \
  own-repair-paths-fault own-utilization own-ir-drop own-tm2-spacing own-clock-slew own-antenna ci-equiv own-equiv-top \
  own-views own-views-fault

# Worst paths of the placed top from and to each bank and each partition's link, on
# estimated wires, as the first placement of a new outline is judged
spine-paths: $(BUILD)/dahlgren_ec/place.odb
	@mkdir -p $(CHECKS)
	@DATABASE=$< BLOCK_LIBS="$(call channel_lib,slow)" THREADS=$(THREADS) \
	  $(PNR) -exit scripts/spine_paths.tcl > $(CHECKS)/spine_paths.log 2>&1 || { grep 'spine paths' $(CHECKS)/spine_paths.log; tail -5 $(CHECKS)/spine_paths.log; exit 1; }
	@grep '^spine paths' $(CHECKS)/spine_paths.log
.PHONY: spine-paths
