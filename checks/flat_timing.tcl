# Flat timing across the hierarchy

source checks/flat_design.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Report the worst paths of each kind
set report $report_dir/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_tns -digits 3 >> $report

# Judge setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts [format "flat timing %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns, paths in %s" $mode $corner $setup $tns $hold $report]
if {$setup < 0} { lappend faults [format "setup %.3f ns" $setup] }
if {$hold < 0} { lappend faults [format "hold %.3f ns" $hold] }
set result [open $report_dir/${mode}_$corner.result w]
puts $result [format "%s %s %.3f %.3f %.3f" $mode $corner $setup $tns $hold]
close $result

if {[llength $faults]} {
  puts "flat timing $mode $corner: FAIL ([join $faults {, }])"
  exit 1
}
puts "flat timing $mode $corner: PASS"
