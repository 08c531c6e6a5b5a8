# Timing reports

# Report the worst paths of each group and write the stage's figures
proc report_stage {name} {
  global build
  file mkdir $build/reports

  group_path -name inputs -from [all_inputs -no_clocks]
  group_path -name outputs -to [all_outputs]
  group_path -name feedthrough -from [all_inputs -no_clocks] -to [all_outputs]
  set macros [get_cells -quiet -filter "is_macro == 1" *]
  if {[llength $macros]} {
    group_path -name macro_reads -from $macros
    group_path -name macro_writes -to $macros
  }

  set report $build/reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $report
  report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "timing report: $report"

  # Write every setup endpoint under zero, for the path groups
  with_output_to_variable failing {
    report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 -format json
  }
  set failing_file [open $build/reports/$name.failing.json w]
  puts $failing_file $failing
  close $failing_file

  set figures [dict create stage $name]
  dict set figures setup_wns_ns [format %.3f [worst_slack -max]]
  dict set figures setup_tns_ns [format %.3f [total_negative_slack -max]]
  dict set figures hold_wns_ns [format %.3f [worst_slack -min]]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  dict set figures cells $cells
  dict set figures cell_area_um2 [format %.0f $cell_area]
  dict set figures macro_area_um2 [format %.0f $macro_area]
  dict set figures core_area_um2 [format %.0f [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]]
  set figure_file [open $build/reports/$name.figures w]
  dict for {key value} $figures {
    puts $figure_file "$key $value"
    puts "$key $value"
  }
  close $figure_file
}
