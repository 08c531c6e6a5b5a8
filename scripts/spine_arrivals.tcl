# Spine register clock arrivals

source checks/flat_design.tcl

# Name a register's group from its instance name
# Bit indexes and the mapped flop suffix are dropped, so that every bit of one RTL
# register falls in one group.
proc register_group {name} {
  regsub {\$_[A-Z_]+$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  return $name
}

# Return the mean, least and greatest of a list
proc spread {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Collect the late rising arrival at every flop's clock pin, the top's by group
set late {}
set spine_late {}
set partition_late {}
set top_late {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {![string match sg13g2_* [get_property [get_lib_cells -of_objects $cell] name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  if {[string first / $name] >= 0} {
    lappend partition_late $arrival
    continue
  }
  lappend top_late $arrival
  set group [register_group $name]
  dict lappend late $group $arrival
  if {[string match spine_* $group]} { lappend spine_late $arrival }
}
if {![llength $spine_late]} {
  puts "spine arrivals: FAIL, no spine register has a clock arrival"
  exit 1
}
lassign [spread $spine_late] spine_mean
lassign [spread $top_late] top_mean
lassign [spread $partition_late] partition_mean
puts [format "spine arrivals %s: mean %.3f ns over %d top flops, %.3f ns over their %d spine flops, %.3f ns over %d partition flops" \
  $corner $top_mean [llength $top_late] $spine_mean [llength $spine_late] $partition_mean [llength $partition_late]]
set rows [list [list means $corner $top_mean $spine_mean $partition_mean]]

# Report each spine group against the top's mean, which the spine's chain aims at
foreach group [lsort [dict keys $late]] {
  if {![string match spine_* $group]} continue
  lassign [spread [dict get $late $group]] mean low high
  puts [format "spine arrivals %s: group %-26s %4d flops, late %.3f ns (%.3f to %.3f), %+.3f ns from the top's mean" \
    $corner $group [llength [dict get $late $group]] $mean $low $high [expr {$mean - $top_mean}]]
  lappend rows [list group $corner $group [llength [dict get $late $group]] $mean $low $high]
}

# Compare each gated capture register with the registers that launch its data
# Capture minus launch is the clock's share of each hold check, so every picosecond
# that the capture clock stands after the launch must come back as data delay. Each
# register bit is paired with the start of its worst hold path, and the pairs are
# grouped by the partition that launches.
foreach stem {spine_link_up_data spine_chain_data} {
  set pairs {}
  foreach pin [get_pins -quiet "$stem\\\[*/D"] {
    set capture [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path eq ""} continue
    set start [get_property $path startpoint]
    set launch [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
    if {$launch eq ""} continue
    set source [lindex [split [get_full_name $start] /] 0]
    if {![string match u_channel* $source]} { set source top }
    dict lappend pairs $source [list [get_property $capture arrival_max_rise] [get_property $launch arrival_max_rise] \
      [get_property $capture arrival_min_rise] [get_property $launch arrival_min_rise] [get_property $path slack]]
  }
  if {![dict size $pairs]} {
    lappend faults "no hold path into $stem"
    continue
  }
  foreach source [lsort [dict keys $pairs]] {
    set rows_of_source [dict get $pairs $source]
    foreach column {capture launch capture_early launch_early slack} index {0 1 2 3 4} {
      set $column [lmap row $rows_of_source { lindex $row $index }]
    }
    lassign [spread $capture] capture_mean
    lassign [spread $launch] launch_mean launch_low launch_high
    lassign [spread $capture_early] capture_early_mean
    lassign [spread $launch_early] launch_early_mean
    lassign [spread $slack] slack_mean slack_low
    set late_gap [expr {$capture_mean - $launch_mean}]
    set early_gap [expr {$capture_early_mean - $launch_early_mean}]
    puts [format "spine arrivals %s: %s from %-10s %3d bits, capture %.3f ns, launch %.3f ns (%.3f to %.3f), capture after launch %+.3f ns (early %+.3f), hold slack from %.3f ns" \
      $corner $stem $source [llength $rows_of_source] $capture_mean $launch_mean $launch_low $launch_high $late_gap $early_gap $slack_low]
    lappend rows [list pair $corner $stem $source [llength $rows_of_source] $capture_mean $launch_mean $late_gap $early_gap $slack_low]
  }
}

# Write the figures for the run records
set result [open $::env(REPORT_DIR)/spine_arrivals_$corner.txt w]
puts $result "# Spine clock arrivals at the $corner corner, written by scripts/spine_arrivals.tcl"
foreach row $rows { puts $result $row }
close $result
puts "spine arrivals $corner: rows in $::env(REPORT_DIR)/spine_arrivals_$corner.txt"

if {[llength $faults]} {
  puts "spine arrivals $corner: FAIL ([join $faults {, }])"
  exit 1
}
