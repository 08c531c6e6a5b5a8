# Port delays on a timing view

source flow/lib/kit.tcl

set level $::env(LEVEL)
set view $::env(VIEW)
set output $::env(OUTPUT)
foreach file [list $view $::env(NETLIST)] {
  if {![file exists $file]} {
    puts "view port load: FAIL, missing $file"
    exit 1
  }
}

# Return the driver's delay and slew at an input port, or dashes where no path starts there
proc driven_arrival {port edge delay} {
  with_output_to_variable text { report_checks -${edge}_from [get_ports $port] -path_delay $delay -format full -fields slew -digits 6 }
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lrange $fields end-1 end] eq [list $port (in)] && [string is double -strict [lindex $fields end-5]]} {
      return [list [lindex $fields end-4] [lindex $fields end-5]]
    }
  }
  return {- -}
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

# Write a wrapper with the level's ports around one instance of its view
set source [open $::env(NETLIST)]
set text [read $source]
close $source
if {![regexp "module $level\\s*\\((\[^;\]*)\\);" $text -> port_list]} {
  puts "view port load: FAIL, no module header of $level in $::env(NETLIST)"
  exit 1
}
set ports [lmap port [split $port_list ,] { string trim $port }]
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;$} $text]
set wrapper [file rootname $output].v
set out [open $wrapper w]
puts $out "module ${level}_wrapper ([join $ports {, }]);"
foreach declaration $declarations {
  puts $out "  [string trim $declaration]"
}
puts $out "  $level u_view ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
puts $out "endmodule"
close $out

# Drive the view's pins as the level's constraints drive its ports
set_thread_count $::env(THREADS)
read_kit_liberty {} [list $view]
read_verilog $wrapper
link_design ${level}_wrapper
create_clock -name clk -period 10 [get_ports clk]
set_propagated_clock [all_clocks]
set clock_port [get_ports clk]
set data_inputs [all_inputs -no_clocks]
set source [open constraints/$level.$::env(MODE).sdc]
foreach line [split [read $source] \n] {
  if {[string match *set_timing_derate* $line] || [string match *set_driving_cell* $line]} {
    uplevel #0 $line
  }
}
close $source
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs

# Write each input's arrival at the view's pin
set out [open $output w]
puts $out "# port and delay then slew at max_rise max_fall min_rise min_fall, and clock clk with delay then slew late and early: driver at the port in ns, driver into the lumped pin"
foreach port [lsort -dictionary [lmap port $inputs { get_full_name $port }]] {
  set object [get_ports $port]
  puts $out [join [list $port {*}[concat {*}[lmap {edge delay} {rise max fall max rise min fall min} { driven_arrival $port $edge $delay }]]] " "]
}
puts $out [join [list clock clk {*}[driven_clock]] " "]
close $out
puts "view port load: port delays in $output"
