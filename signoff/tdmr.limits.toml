# Sheepshead-TDMR sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                        # ceiling: twice the 31,000-cell estimate

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer = "Metal5"                 # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"       # grid on Metal5, TopMetal1 and TopMetal2

# Clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.708                    # 103 MHz core clock
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 67.93                    # 14.72 MHz tuner ADC clock
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0                     # 50 MHz AHB fabric clock
uncertainty_ns = [0.05, 0.3]

# Clocks: scan shift, every clock port at 20 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# Ports: scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Ports: tuner ADC, timed from adc_clk at the block's pin
[[timing.port]]
name = ["adc_i*", "adc_q*"]
modes = ["func"]
input_ns = [0.0, 30.0]
against = "pin"

# Ports: decoder stream
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 3.9]

# Ports: AHB-Lite slave and interrupt
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["h*", "irq"]
load_ff = 50

# Ports: every other
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput, from FIGURE lines of the bench's workload run
[[goal]]
figure = "bench_sample_cycles"       # core cycles per accepted ADC sample
max = 7.0

[[goal]]
figure = "bench_symbol_cycles"       # core cycles per delivered soft symbol
max = 56.0

[[goal]]
figure = "bench_drain_cycles_per_word"   # core cycles per output word in a drain with out_ready high
max = 1.0

# Outline, fixed at RTL freeze: the bounding box of the L, 3,144.96 x 1,572.48 um
[[goal]]
figure = "die_area_um2"
max = 4945387
