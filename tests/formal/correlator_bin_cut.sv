// Correlator bin cut down to its use of read_select, for the read_select proof
module tdmr_correlator_bin #(
    parameter int BIN = 0
) (
    input  logic        clk,
    input  logic        bin_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        running,
    input  logic        searching,
    input  logic        clear_peak,
    input  logic        seed,
    input  logic        derotate,
    input  logic [9:0]  carrier_i,
    input  logic [9:0]  carrier_q,
    input  logic        insert,
    input  logic [1:0]  insert_bank,
    input  logic        rotate,
    input  logic [23:0] read_select,
    input  logic        first_step,
    input  logic        second_step,
    input  logic        finish,
    input  logic        phase_clear,
    input  logic [19:0] base_frequency,
    input  logic [15:0] bin_step,
    input  logic [3:0]  preamble_valid,
    input  logic [7:0]  preamble_sign,
    output logic [11:0] metric,
    output logic [11:0] correlation_re,
    output logic [11:0] correlation_im
);

    // The real bin reads read_select only through its bank multiplexers, whose
    // outputs reach only the accumulators, and those load only with rotate
    // high. This digest takes read_select in exactly those cycles and shows
    // it at every output.
    logic [23:0] digest;

    always_ff @(posedge bin_clk) begin
        if (rotate) begin
            digest <= {digest[22:0], digest[23]} ^ read_select;
        end
    end

    assign correlation_re = digest[11:0];
    assign correlation_im = digest[23:12];
    assign metric = digest[11:0] ^ digest[23:12];

endmodule
