# Worst paths of one level or of the flat design

source flow/lib/kit.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Load the flat design, or one level's final netlist with its parasitics
if {$level eq "flat"} {
  source checks/flat_design.tcl
  if {[llength $faults]} {
    puts "worst paths: FAIL, [join $faults {, }]"
    exit 1
  }
} else {
  foreach file [list $::env(NETLIST) $::env(SPEF) {*}$::env(BLOCK_LIBS)] {
    if {![file exists $file]} {
      puts "worst paths: FAIL, missing $file"
      exit 1
    }
  }
  set_thread_count $::env(THREADS)
  read_kit_liberty $srams $::env(BLOCK_LIBS)
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]
}

# Write the five worst endpoints of setup and of hold, with every pin
foreach {check delay} {setup max hold min} {
  set file $report_dir/${level}_${mode}_${corner}_$check.json
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -fields {input_pins} -format json
  }
  set out [open $file w]
  puts $out $text
  close $out
  puts "worst paths: $level $mode $corner $check in $file"
}

# Write the worst setup path from each engine bank's capture registers
# The outer banks' captured data runs about 1 mm to the engine in the next cycle.
foreach bank {0 1 2 3} {
  set captures [get_cells -quiet "u_engine.u_bank$bank.read_data*"]
  if {![llength $captures]} continue
  set file $report_dir/${level}_${mode}_${corner}_bank${bank}_setup.json
  with_output_to_variable text {
    report_checks -path_delay max -from $captures -group_path_count 1 -endpoint_path_count 1 -fields {input_pins} -format json
  }
  set out [open $file w]
  puts $out $text
  close $out
  puts "worst paths: $level $mode $corner from the captures of u_bank$bank in $file"
}

# Write every setup endpoint under zero slack, for the path groups
# FAILING_LIMIT bounds the count; the groups script reports a list that reaches it.
set failing_limit [expr {[info exists ::env(FAILING_LIMIT)] ? $::env(FAILING_LIMIT) : 20000}]
set file $report_dir/${level}_${mode}_${corner}_failing.json
with_output_to_variable text {
  report_checks -path_delay max -group_path_count $failing_limit -endpoint_path_count 1 -slack_max 0 -format json
}
set out [open $file w]
puts $out $text
close $out
puts "worst paths: $level $mode $corner setup endpoints under zero in $file"

