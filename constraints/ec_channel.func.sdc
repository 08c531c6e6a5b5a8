# Channel partition, functional mode

# Grade
# The speed grade's flow and sign-off set GRADE to 150 in the environment.
if {[info exists ::env(GRADE)] && $::env(GRADE) == 150} {
  set clock_period 6.667
  set spine_budget 4.0
} else {
  set clock_period 7.35
  set spine_budget 4.4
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

# Drivers and loads
set clock_port [get_ports clk]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine side: link, chain, frame start, reset, cancel and test ports
set spine_inputs [get_ports {rst_n frame_start scan_en test_mode scan_in[*] link_fetch link_block[*] link_dn_* chain_in_*}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set spine_outputs [get_ports {scan_out[*] link_up_* chain_out_* cancel_*}]
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# Outer side: sample inputs
# Allow these to change 0.4 ns before the mean clock. The top passes them from
# its ports with a minimum input delay of 0, so a sample can change up to 0.2 ns
# before the clock of its capturing flop when that clock is late under OCV.
set sample_inputs [get_ports {tx_* rx_*}]
set_input_delay {*}$outside -max 4.4 $sample_inputs
set_input_delay {*}$outside -min -0.4 $sample_inputs
