// Sample count and ADC register of tdmr_input, whose lines make cuts from the RTL
module adc_register_cut (
    input  logic        adc_clk,
    input  logic        adc_rst_n,
    input  logic        count_rst_n,
    input  logic [9:0]  adc_i,
    input  logic [9:0]  adc_q,
    output logic [22:0] sample
);

`include "adc_register.svh"

    assign sample = adc_sample;

endmodule
