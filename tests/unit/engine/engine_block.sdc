# Engine blocks alone, for their synthesis before a proof

# Clock
create_clock -name clk -period 7.35 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test enable at its functional value
set_case_analysis 0 [get_ports scan_en]

# Inputs and outputs at registers of the engine
set_input_delay 0.0 -clock clk [all_inputs -no_clocks]
set_output_delay 0.0 -clock clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
