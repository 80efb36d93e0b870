# tdmr_carrier alone, at the core clock

create_clock -name clk -period 9.708 [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_input_delay -clock clk 0.0 [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay -clock clk 0.0 [all_outputs]
