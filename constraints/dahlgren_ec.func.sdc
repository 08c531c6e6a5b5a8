# Echo canceller top, functional mode

# Grade
# The speed grade's flow and sign-off set GRADE to 150 in the environment. The port
# delays are the same in both grades.
if {[info exists ::env(GRADE)] && $::env(GRADE) == 150} {
  set clock_period 6.667
} else {
  set clock_period 7.35
}

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Hold scan_en and test_mode at their functional values. The timing views set
# ::test_controls_free to leave them switching, so that the scan arcs stay.
if {![info exists ::test_controls_free] || !$::test_controls_free} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Leave the scan outputs untimed while scan_en switches. They carry data
  # only in shift, where the lockup latch launches on the falling edge.
  set_false_path -to [get_ports {scan_out[*]}]
}

# Reset port through the test select
# Synthesis builds the reset pipe's select (reset_n = test_mode ? rst_n : stage[1])
# with the consensus term rst_n & stage[1]. With test_mode at 0 the select's output
# equals stage[1] whatever rst_n does, and never moves with rst_n, since the term's
# gate meets a 0 from the other half whenever stage[1] is 1. The port's one endpoint
# is then the pipe's first stage. make own-reset-mux proves the equality on the
# netlist. The timing views leave scan_en free and hold test_mode at 0 after reading
# these constraints, and set ::test_mode_held so that the exception stands in them.
if {![info exists ::test_controls_free] || !$::test_controls_free || [info exists ::test_mode_held]} {
  # Find the select's output from a partition's reset pin, past the buffers
  set reset_mux [get_pins -of_objects [get_nets -of_objects [get_pins u_channel0/rst_n]] -filter "direction == output"]
  while {[llength [get_pins -of_objects [get_cells -of_objects $reset_mux] -filter "direction == input"]] == 1} {
    set reset_mux_input [get_pins -of_objects [get_cells -of_objects $reset_mux] -filter "direction == input"]
    set reset_mux [get_pins -of_objects [get_nets -of_objects $reset_mux_input] -filter "direction == output"]
  }

  # Synthesis reads these constraints before the select has cells, so the exception
  # waits for the netlist.
  if {[llength [get_cells -quiet -of_objects $reset_mux -filter "ref_name =~ sg13g2_*"]] && ![info exists ::test_mode_held]} {
    set_false_path -from [get_ports rst_n] -through $reset_mux
  }

  # The views' model writer leaves out exceptions with -through, so a view disables
  # the arcs that cut the same paths instead: from rst_n, past buffers, into each gate
  # that test_mode does not reach and whose output, past buffers, drives the select's
  # output gate or is it. That gate forms the consensus term.
  if {[llength [get_cells -quiet -of_objects $reset_mux -filter "ref_name =~ sg13g2_*"]] && [info exists ::test_mode_held]} {
    proc reset_source {pin} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {![llength $driver]} { return [get_ports -of_objects [get_nets -of_objects $pin]] }
      set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      if {[llength $inputs] == 1} { return [reset_source $inputs] }
      return $driver
    }
    proc reset_loads {net} {
      set loads {}
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
          lappend loads {*}[reset_loads [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        } else {
          lappend loads $pin
        }
      }
      return $loads
    }
    proc disable_reset_term {select_output} {
      set select_cell [get_full_name [get_cells -of_objects $select_output]]
      foreach load [reset_loads [get_nets -of_objects [get_ports rst_n]]] {
        set cell [get_cells -of_objects $load]
        set sources [lmap pin [get_pins -of_objects $cell -filter "direction == input"] { get_full_name [reset_source $pin] }]
        if {"test_mode" in $sources} continue
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set reached [lmap pin [reset_loads [get_nets -of_objects $output]] { get_full_name [get_cells -of_objects $pin] }]
        if {[get_full_name $cell] ne $select_cell && $select_cell ni $reached} continue
        set_disable_timing -from [lindex [split [get_full_name $load] /] end] \
          -to [lindex [split [get_full_name $output] /] end] $cell
      }
    }
    disable_reset_term $reset_mux
  }
}

# Drivers and loads
set clock_port [get_ports clk]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Receive samples from the converter interface
set receive [get_ports {rx*_valid rx*_sample[*]}]
set_input_delay {*}$outside -max 4.0 $receive
set_input_delay {*}$outside -min 0.0 $receive

# Transmit reference samples
set transmit [get_ports {tx*_valid tx*_sample[*]}]
set_input_delay {*}$outside -max 2.9 $transmit
set_input_delay {*}$outside -min 0.0 $transmit

# Cancelled samples
set cancelled [get_ports {cancel*_valid cancel*_sample[*]}]
set_output_delay {*}$outside -max 3.3 $cancelled
set_output_delay {*}$outside -min 0.0 $cancelled

# Configuration and response streams
set stream_inputs [get_ports {cfg_valid cfg_data[*] rsp_ready}]
set_input_delay {*}$outside -max 3.7 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set stream_outputs [get_ports {cfg_ready rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max 3.7 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Reset and test ports
set control_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.7 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 3.7 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
