# Sheepshead-TDMR scan shift mode

# Clocks, each port on the 20 MHz tester clock
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name adc_clk -period 50.0 [get_ports adc_clk]
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift mode: reset synchronizers bypassed, so the tester holds every reset.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take their SCD inputs and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# Asynchronous resets
# test_mode bypasses the reset synchronizers, so hresetn too reaches flops of
# every domain straight from its pin, the core's crossing registers among them.
# Like the other resets it is bounded by one core period, not timed to hclk.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n adc_rst_n hresetn}]
# Resets in shift mode: no clock launches them, so there is no hold relation.
set_false_path -hold -from [get_ports {rst_n adc_rst_n hresetn}]

source /opt/signoff/sdc.tcl

# Ports by domain, 20 ns in and out
set core_clock [at_mean_arrival clk]
set adc_clock [at_mean_arrival adc_clk]
set ahb_clock [at_mean_arrival hclk]

set core_inputs [get_ports {out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set adc_inputs [get_ports {adc_i[*] adc_q[*] scan_in[6]}]
set adc_outputs [get_ports {scan_out[6]}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[7]}]

set_input_delay {*}$core_clock -max 20.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

set_input_delay {*}$adc_clock -max 20.0 $adc_inputs
set_input_delay {*}$adc_clock -min 0.0 $adc_inputs
set_output_delay {*}$adc_clock -max 20.0 $adc_outputs
set_output_delay {*}$adc_clock -min 0.0 $adc_outputs

set_input_delay {*}$ahb_clock -max 20.0 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 20.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs
