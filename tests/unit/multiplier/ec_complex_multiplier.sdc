# Complex multiplier, alone

# Clock
create_clock -name clk -period 7.35 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test control
set_case_analysis 0 [get_ports scan_en]

# Operands and products
# The channel selects the operands through a multiplexer from its registers, which
# takes about 2 ns of the period before the first stage.
set data_inputs [get_ports {enable separate a_re[*] a_im[*] b_re[*] b_im[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_input_delay -clock clk -max 2.0 $data_inputs
set_input_delay -clock clk -min 0.0 $data_inputs
set_output_delay -clock clk -max 0.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
set_load 0.020 [all_outputs]
