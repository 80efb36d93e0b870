# Drivers, loads, derates and crossings for both modes

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {hreadyout hresp hrdata[*] irq}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock-domain crossings
set crossing_bound 9.708
# Asynchronous FIFO from the ADC: Gray pointers through synchronizers, and words that
# the pointers qualify. One core period bounds the skew between bits.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks adc_clk] -to [get_clocks clk]
# Asynchronous FIFO from the ADC: hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
# Read pointer and reset request back into the ADC domain through synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks adc_clk]
# Read pointer and reset request back into the ADC domain: hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
# AHB bridge: request toggle through a synchronizer, address and write data held for the handshake.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk]
# AHB bridge: hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# AHB bridge acknowledge, held read data and the interrupt level into hclk through synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks hclk]
# AHB bridge acknowledge and interrupt: hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
