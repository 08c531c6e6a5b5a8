# Timing view of a level

source flow/lib/kit.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set derates $::env(DERATES)
set output $::env(OUTPUT)
set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Stop on a missing netlist or extraction
set inputs [list $::env(CHANNEL_NETLIST) $::env(CHANNEL_SPEF)]
if {$level eq "dahlgren_ec"} {
  lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "timing view: FAIL, missing $file"
    exit 1
  }
}

# Link the level from sign-off's netlists
# The top is linked over the channel's netlist, so that its view holds the partitions'
# own paths rather than their views.
set_thread_count $::env(THREADS)
read_kit_liberty $srams
read_verilog $::env(CHANNEL_NETLIST)
if {$level eq "dahlgren_ec"} {
  read_verilog $::env(TOP_NETLIST)
}
link_design $level

# Read sign-off's extraction at the corner, each partition's under its instance
if {$level eq "dahlgren_ec"} {
  foreach instance {u_channel0 u_channel1 u_channel2 u_channel3} {
    read_spef -path $instance $::env(CHANNEL_SPEF)
  }
  read_spef $::env(TOP_SPEF)
} else {
  read_spef $::env(CHANNEL_SPEF)
}

# Copy the mode's constraints without their driving cells
# A view counts the clock port's driving cell into every arc, and the level above drives
# the pins with its own cells, so a view written with them counts the driver twice.
# DRIVING_CELLS=keep writes one with them, only to measure that term.
set source [open constraints/$level.$mode.sdc]
set lines [split [read $source] \n]
close $source
set keep_drivers [expr {[info exists ::env(DRIVING_CELLS)] && $::env(DRIVING_CELLS) eq "keep"}]
set view_sdc [file rootname $output].sdc
set copy [open $view_sdc w]
foreach line $lines {
  if {$keep_drivers || ![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $copy

# Read the constraints with the tree built
# In mode func the view keeps scan_en free, so that the scan arcs stay, and holds
# test_mode at 0, which leaves the reset bypass of test to the shift view.
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::test_controls_free 1
  set ::test_mode_held 1
}
read_sdc $view_sdc
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
}

# Take the derates off for the delay arcs
# The timer of the level above derates a view's delay arcs but not its checks, so the
# checks are written with the derates and the delays without them.
if {$derates eq "off"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
} elseif {$derates ne "on"} {
  puts "timing view: FAIL, DERATES must be on or off, not $derates"
  exit 1
}
puts "timing view: $level, mode $mode, corner $kit_role, derates $derates"

# Write the view, unless this session measures the ports of one already written
if {![info exists ::env(VIEW_PORTS)]} {
  report_clock_latency
  write_timing_model -library_name ${level}_${mode}_$kit_role $output
  puts "timing view: wrote $output"
  exit 0
}

# Return the driver's delay and slew at the clock port, late then early, or dashes
# A hold path captures on the late clock and a setup path on the early one.
proc driven_clock {} {
  set times {}
  foreach delay {min max} {
    with_output_to_variable text { report_checks -path_delay $delay -format full_clock_expanded -fields slew -digits 6 }
    set time {- -}
    foreach line [split $text \n] {
      set fields [regexp -all -inline {\S+} $line]
      if {[lrange $fields end-2 end] eq {^ clk (in)} && [string is double -strict [lindex $fields end-5]]} {
        set time [list [lindex $fields end-4] [lindex $fields end-5]]
      }
    }
    lappend times {*}$time
  }
  return $times
}

# Read each view pin's delay and slew from the stated driver, at max rise, max fall, min rise and min fall
set view_ports {}
set source [open $::env(VIEW_PORTS)]
while {[gets $source line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[lindex $line 0] eq "clock"} {
    set view_clock [lrange $line 2 end]
  } else {
    dict set view_ports [lindex $line 0] [lrange $line 1 end]
  }
}
close $source

# Return the driver's delay at an input port, max rise, max fall, min rise and min fall
proc driven_delays {port} {
  set delays {}
  foreach {edge delay} {rise max fall max rise min fall min} {
    with_output_to_variable text { report_checks -${edge}_from [get_ports $port] -path_delay $delay -format full -digits 6 }
    set found -
    foreach line [split $text \n] {
      set fields [regexp -all -inline {\S+} $line]
      if {[lrange $fields end-1 end] eq [list $port (in)] && [string is double -strict [lindex $fields end-4]]} {
        set found [lindex $fields end-4]
      }
    }
    lappend delays $found
  }
  return $delays
}

# Drive the inputs and the clock as the constraints of the level above do
set inputs [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
foreach line $lines {
  if {[string match *set_driving_cell* $line]} {
    uplevel #0 $line
  }
}
set wire_clock [driven_clock]

# Write the move of each input's check arcs
# The view puts the data at its pin later than the extracted wire does by the driver's
# extra delay into the lumped pin, so setup arcs shrink and hold arcs grow by it.
set out [open $output w]
puts $out "# port name setup_rise setup_fall hold_rise hold_fall: move of the check arcs in ns"
puts $out "# clock clk delay_late delay_early view_slew_late wire_slew_late view_slew_early wire_slew_early: view less wire"
set largest {0 none}
set moved 0
foreach port $inputs {
  if {![dict exists $view_ports $port]} {
    puts "timing view: FAIL, no delay of $port on the view"
    exit 1
  }
  set view [lmap {delay slew} [dict get $view_ports $port] { set delay }]
  set wire [driven_delays $port]
  if {"-" in $view || "-" in $wire} {
    if {$view ne $wire} {
      puts "timing view: FAIL, $port is driven on [expr {"-" in $view ? "the wire" : "the view"}] only"
      exit 1
    }
    continue
  }
  lassign [lmap later $view earlier $wire { expr {$later - $earlier} }] max_rise max_fall min_rise min_fall
  puts $out [format "port %s %.6f %.6f %.6f %.6f" $port [expr {-$max_rise}] [expr {-$max_fall}] $min_rise $min_fall]
  foreach value [list $max_rise $max_fall $min_rise $min_fall] {
    if {abs($value) > abs([lindex $largest 0])} { set largest [list $value $port] }
  }
  incr moved
}
if {"-" in $view_clock || "-" in $wire_clock} {
  puts "timing view: FAIL, no clock delay at the clock port (view $view_clock, wire $wire_clock)"
  exit 1
}
lassign $view_clock view_late view_late_slew view_early view_early_slew
lassign $wire_clock wire_late wire_late_slew wire_early wire_early_slew
puts $out [format "clock clk %.6f %.6f %.6f %.6f %.6f %.6f" [expr {$view_late - $wire_late}] [expr {$view_early - $wire_early}] \
  $view_late_slew $wire_late_slew $view_early_slew $wire_early_slew]
close $out
puts [format "timing view: check arcs of %d inputs moved in %s, largest %.1f ps at %s" $moved $output \
  [expr {1000 * [lindex $largest 0]}] [lindex $largest 1]]
