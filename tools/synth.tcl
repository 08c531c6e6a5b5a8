# Synthesis with gatesyn

set level $::env(LEVEL)
set out $::env(OUT_DIR)
file mkdir $out

# Read the kit
set_thread_count $::env(THREADS)
read_liberty $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Bar the clock gates and the scan flops
# The RTL instantiates every clock gate it needs, and scan flops come in by the
# layout's swap, so synthesis must map neither.
set_dont_use $::env(DONT_USE)

# Keep registers by name
# Signoff's RTL check pairs registers by name, so none may be dropped or joined
# for being constant or equal from reset, and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set rtl_options [list -top $::env(TOP)]
foreach parameter $::env(PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC)

# Build and report
synthesize -effort $::env(EFFORT)
report_results
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 -group_path_count 5 > $out/timing.rpt
write_netlist -flat $out/synth.v

# Write the figures for the run table
file mkdir $out/reports
set figures [open $out/reports/synth.figures w]
puts $figures "synth_cells [llength [get_cells *]]"
puts $figures "synth_registers [llength [all_registers]]"
close $figures
