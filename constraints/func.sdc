# Sheepshead-TDMR functional mode

# Clocks
create_clock -name clk -period 9.708 [get_ports clk]
create_clock -name adc_clk -period 67.93 [get_ports adc_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Functional mode: reset synchronizers in circuit and clock gates under their enables.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their D inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Asynchronous resets
# Core and ADC resets are asserted asynchronously and released through reset
# synchronizers; one core period bounds their spread.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n adc_rst_n}]
# Core and ADC resets: no clock launches them, so there is no hold relation.
set_false_path -hold -from [get_ports {rst_n adc_rst_n}]

source /opt/signoff/sdc.tcl

# Tuner ADC, timed at the pin
set_input_delay -clock adc_clk -max 30.0 [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock adc_clk -min 0.0 [get_ports {adc_i[*] adc_q[*]}]

# Decoder stream
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 4.4 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 3.9 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {out_valid out_data[*]}]

# AHB-Lite slave and interrupt
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$ahb_clock -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 9.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# Scan ports
# Idle in this mode, they keep half a core period in and out against the clock
# of their chain, so that every port stays timed; shift mode gives their budget.
set scan_budget 4.854
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

set adc_clock [at_mean_arrival adc_clk]
set_input_delay {*}$adc_clock -max $scan_budget [get_ports {scan_in[6]}]
set_input_delay {*}$adc_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$adc_clock -max $scan_budget [get_ports {scan_out[6]}]
set_output_delay {*}$adc_clock -min 0.0 [get_ports {scan_out[6]}]

set_input_delay {*}$ahb_clock -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_clock -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_clock -min 0.0 [get_ports {scan_out[7]}]
