# Clock insertion, tap spread and skew

source checks/flat_design.tcl

# Collect the flops' clock pins, leaving out the SRAMs
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {![string match sg13g2_* [get_property $cell name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {![llength $arrivals]} {
  puts "clock targets: FAIL, no flop has a clock arrival"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "clock targets %s: %d flops, arrival %.3f ns (%s) to %.3f ns (%s)" \
  $corner [llength $arrivals] $earliest $earliest_pin $latest $latest_pin]

# Find each tap's arrival at the first cells inside its partition
set taps {}
foreach instance $partitions {
  set tap ""
  foreach pin [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && ($tap eq "" || $arrival < $tap)} { set tap $arrival }
  }
  if {$tap eq ""} {
    lappend faults "no arrival at the tap of $instance"
    continue
  }
  dict set taps $instance $tap
  puts [format "clock targets %s: tap %s at %.3f ns" $corner $instance $tap]
}

# Judge the targets
set figures [dict create insertion_ns $latest skew_ns $skew]
if {[dict size $taps] == [llength $partitions]} {
  set tap_times [dict values $taps]
  dict set figures tap_spread_ps [expr {1000 * ([tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times])}]
}
# Take the skew bar of the grade, as the constraints take the period
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 136}]
set skew_bar [expr {$grade == 150 ? 0.25 : 0.7}]
set bars [list insertion_ns 5.1 skew_ns $skew_bar tap_spread_ps 60]
dict for {name bar} $bars {
  if {![dict exists $figures $name]} continue
  set value [dict get $figures $name]
  set verdict [expr {$value <= $bar ? "ok" : "FAIL"}]
  puts [format "clock targets %s: %s %.3f (at most %s) %s" $corner $name $value $bar $verdict]
  if {$value > $bar} { lappend faults [format "%s %.3f at the %s corner" $name $value $corner] }
}

set result [open $::env(REPORT_DIR)/clock_$corner.result w]
puts $result [list $corner {*}$figures]
close $result

if {[llength $faults]} {
  puts "clock targets $corner: FAIL ([join $faults {, }])"
  exit 1
}
puts "clock targets $corner: PASS"
