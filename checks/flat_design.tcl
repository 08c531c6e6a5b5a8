# Flat design of both levels

source flow/lib/kit.tcl

set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set corner $::env(CORNER)
set mode $::env(MODE)
set faults {}

# Stop on a missing netlist
foreach netlist [list $::env(CHANNEL_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} {
    puts "flat design: FAIL, missing netlist $netlist"
    exit 1
  }
}

# Link the top over the partition's own netlist
set_thread_count $::env(THREADS)
read_kit_liberty $srams
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dahlgren_ec

# Read each partition's parasitics under its instance, then the top's
# A missing file is a fault, but the run goes on without it so that the other figures still show.
foreach instance $partitions {
  if {[file exists $::env(CHANNEL_SPEF)]} {
    read_spef -path $instance $::env(CHANNEL_SPEF)
  }
}
foreach spef [list $::env(CHANNEL_SPEF) $::env(TOP_SPEF)] {
  if {![file exists $spef]} {
    lappend faults "missing parasitics $spef"
  }
}
if {[file exists $::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
}

# Read the top's constraints of the mode with the tree built
set ::clock_tree_built 1
# A check may give a copy of them with another reference for the port budgets
set flat_sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/dahlgren_ec.$mode.sdc"}]
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
puts "flat design: [llength [get_cells -hierarchical *]] instances, mode $mode, corner $corner"
