# H-tree tap arrivals

set ::clock_tree_built 1
source flow/dahlgren_ec/setup.tcl
source flow/lib/macros.tcl
source scripts/clock_arrivals.tcl
set spread_limit 0.060

# Load the layout and its wires at this corner
# The routed wires are extracted with the flow's nominal rules at both corners.
read_db $::env(DATABASE)
read_constraints $sdc
source $kit_platform/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  set spef [file rootname $::env(DATABASE)]_htree_$kit_role.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts "htree: [file tail $::env(DATABASE)] at the $kit_role corner, [expr {$routed ? {extracted} : {placed}}] wires"

# Find the taps and their drivers by query
set partitions [instances_of ec_channel 4]
set faults 0
set rows {}
foreach partition $partitions {
  set tap $partition/clk
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $tap]] -filter "direction == output"]
  if {![llength $driver]} {
    puts "htree: FAIL $tap has no driver in the layout"
    incr faults
    continue
  }
  set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
  lassign [clock_window $tap] early late
  lappend rows [list $partition [get_full_name $driver] $driver_cell $early $late]
}

# Report each tap and the spread of the taps
puts [format "%-12s %-18s %-14s %9s %9s" tap driver cell "early ns" "late ns"]
foreach row $rows {
  lassign $row partition driver cell early late
  puts [format "%-12s %-18s %-14s %9.3f %9.3f" $partition $driver $cell $early $late]
}
if {[llength $rows] == [llength $partitions]} {
  foreach side {early late} index {3 4} {
    set times [lmap row $rows { lindex $row $index }]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set verdict [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}]
    puts [format "htree: %s tap spread %.1f ps against %.0f ps: %s" $side [expr {$spread * 1000}] [expr {$spread_limit * 1000}] $verdict]
    if {$verdict eq "FAIL"} { incr faults }
  }
}

# Report the partitions' and the spine's mean arrivals and the banks for reference
set offset [partition_register_offset $partition_views/ec_channel_$kit_role.clock]
set partition_mean 0.0
foreach partition $partitions {
  set slew [get_property [get_pins $partition/clk] slew_max]
  set latency [expr {[partition_latency $partition_views/ec_channel_$kit_role.lib $slew] + $offset}]
  set partition_mean [expr {$partition_mean + ([clock_arrival $partition/clk] + $latency) / [llength $partitions]}]
}
set spine_mean [mean_clock_arrival clk]
puts [format "htree: partitions' mean arrival %.3f ns, spine's %.3f ns" $partition_mean $spine_mean]
foreach bank [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist 4] {
  set arrival [clock_arrival $bank/A_CLK]
  puts [format "htree: %s/A_CLK at %.3f ns, %.3f ns ahead of the spine's mean" $bank $arrival [expr {$spine_mean - $arrival}]]
}
report_clock_latency

if {$faults} {
  puts "htree: $faults faults"
  exit 1
}
puts "htree: PASS"
