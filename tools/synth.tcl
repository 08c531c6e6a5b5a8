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

# Keep every module for the area report
# A kept border changes the netlist, so a run with HIERARCHY=keep writes the
# figures of each module and no netlist that the layout could take.
set hierarchy [expr {[info exists ::env(HIERARCHY)] ? $::env(HIERARCHY) : "flat"}]
if {$hierarchy ni {flat keep}} {
  error "HIERARCHY must be flat or keep, not $hierarchy"
}
if {$hierarchy eq "keep"} {
  set_keep_hierarchy -all
}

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
if {$hierarchy eq "flat"} {
  write_netlist -flat $out/synth.v
} else {
  report_cell_usage > $out/modules.rpt
  write_json $out/hierarchy.json

  # List every cell by path, with its class and area
  set register_names [dict create]
  foreach cell [all_registers] {
    dict set register_names [get_full_name $cell] 1
  }
  set listing [open $out/cell_list.rpt w]
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[get_property $cell is_macro]} {
      set class macro
    } elseif {[dict exists $register_names $name]} {
      set class register
    } else {
      set class logic
    }
    # A black box has no area of its own
    set area [get_property $cell area]
    puts $listing "$name [get_property $cell ref_name] $class [expr {$area eq {} ? 0 : $area}]"
  }
  close $listing
}

# Write the figures for the run table
file mkdir $out/reports
set figures [open $out/reports/synth.figures w]
puts $figures "synth_cells [llength [get_cells *]]"
puts $figures "synth_registers [llength [all_registers]]"
close $figures
