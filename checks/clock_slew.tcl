# Clock slew at every pin of the tree

source flow/lib/kit.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set limit $::env(CLOCK_SLEW_LIMIT)
foreach file [list $::env(NETLIST) $::env(SPEF) $sdc {*}$::env(BLOCK_LIBS)] {
  if {![file exists $file]} {
    puts "clock slew: FAIL, missing $file"
    exit 1
  }
}

# Time the level's final netlist with its parasitics
set_thread_count $::env(THREADS)
read_kit_liberty {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} $::env(BLOCK_LIBS)
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Walk the tree from each clock source through buffers, gates and muxes to the clock pins
# The walk stops at a register's clock pin, so the data pins behind a register are never counted.
set registers [dict create]
foreach pin [all_registers -clock_pins] { dict set registers [get_full_name $pin] 1 }
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend front $source }
}
set seen [dict create]
set worst 0.0
set worst_pin ""
set pins 0
while {[llength $front]} {
  set pin [lindex $front 0]
  set front [lrange $front 1 end]
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr pins
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {[dict exists $registers $name]} continue
  if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      lappend front $output
    }
  } else {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend front $load
    }
  }
}

# Judge the worst slew against the SDC's limit
puts [format "clock slew %s %s %s: %d tree pins, worst %.3f ns at %s (at most %s)" $level $mode $corner $pins $worst $worst_pin $limit]
if {$pins == 0 || $worst > $limit} {
  puts "clock slew $level $mode $corner: FAIL"
  exit 1
}
puts "clock slew $level $mode $corner: PASS"
