# Hand-off constraints loaded alone

source flow/lib/kit.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set sdc $::env(SDC)
set spef $::env(SPEF)
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
set label "$level $mode $kit_role"
set faults {}

# Stop on a missing file
foreach file [list $::env(NETLIST) $spef $sdc {*}$block_libs] {
  if {![file exists $file]} {
    puts "handoff load $label: FAIL, missing $file"
    exit 1
  }
}

# Load the netlist over the corner's cells, SRAMs and blocks
set_thread_count $::env(THREADS)
read_kit_liberty $::env(SRAMS) $block_libs
read_verilog $::env(NETLIST)
if {![link_design -no_black_boxes $level]} {
  puts "handoff load $label: FAIL, $level has cells that no Liberty file holds"
  exit 1
}

# Read the parasitics, and count every warning as a fault
# A net or pin that the file names and the netlist lacks is only a warning.
set messages ""
set failed [catch { with_output_to_variable messages { read_spef $spef } } error]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR) } $line]} {
    lappend faults "read_spef: $line"
  }
}
if {$failed} {
  lappend faults "read_spef: $error"
}

# Note every pattern of the constraints' object queries that matches nothing
# A query of several patterns returns what the others match, so each is tried alone.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::handoff_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::handoff_QUERY {*}$args]
    if {"-quiet" in $args} {
      return $found
    }
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -hsc -of_objects}} {
        lappend flags $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {![llength $patterns] && ![llength $found]} {
      lappend ::empty_queries "QUERY $args"
    }
    foreach pattern $patterns {
      if {![llength [::handoff_QUERY -quiet {*}$flags $pattern]]} {
        lappend ::empty_queries "QUERY $pattern"
      }
    }
    return $found
  }]
}

# Read the constraints alone
puts "handoff load $label: reading [file tail $sdc]"
set messages ""
set failed [catch { with_output_to_variable messages { read_sdc $sdc } } error]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {^\[ERROR } $line]} {
    lappend faults "read_sdc: $line"
  }
}
if {$failed} {
  lappend faults "read_sdc: $error"
}
foreach query $empty_queries {
  lappend faults "read_sdc: $query matches nothing"
}
if {![llength [all_clocks]]} {
  lappend faults "read_sdc: no clock"
}

# Check that every net with a load has parasitics
# Unused SRAM outputs drive no wire, so drivers without loads are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
    puts "handoff load $label: $name drives loads without parasitics"
    incr bare
  }
}
if {$bare} {
  lappend faults "$bare loaded drivers without parasitics"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "handoff load $label: $fault"
  }
  puts "handoff load $label: FAIL, [llength $faults] faults while loading"
  exit 1
}

# Report the worst paths and the slack
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_tns -digits 3
report_wns -digits 3
set setup [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  puts "handoff load $label: FAIL, no path is timed"
  exit 1
}
puts [format "handoff load %s: setup WNS %.3f ns (TNS %.3f), hold WNS %.3f ns" $label $setup $tns $hold]
set result [open $::env(RESULT) w]
puts $result [format "%s %s %s %.6f %.6f %.6f" $level $mode $kit_role $setup $tns $hold]
close $result
puts "handoff load $label: PASS"
