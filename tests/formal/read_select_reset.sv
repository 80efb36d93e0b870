// Proof harness: the correlator against one whose read_select ring has no reset
`ifndef BINS
`define BINS 2
`endif

module read_select_reset (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         carrier_valid,
    input  logic [9:0]   carrier_i,
    input  logic [9:0]   carrier_q,
    input  logic [6:0]   preamble_length,
    input  logic [191:0] preamble,
    input  logic [15:0]  bin_step,
    input  logic         searching,
    input  logic [19:0]  base_frequency,
    input  logic [2:0]   pass,
    input  logic         accept,
    input  logic         clear_peak,
    input  logic         seed
);

    localparam int BINS = `BINS;

    logic        valid_released;
    logic        valid_mutant;
    logic [11:0] metric_released;
    logic [11:0] metric_mutant;
    logic [11:0] re_released;
    logic [11:0] re_mutant;
    logic [11:0] im_released;
    logic [11:0] im_mutant;
    logic        busy_released;
    logic        busy_mutant;
    logic [3:0]  k_released;
    logic [3:0]  k_mutant;

    tdmr_correlator #(
        .CORR_BINS(BINS)
    ) released (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .carrier_valid  (carrier_valid),
        .carrier_i      (carrier_i),
        .carrier_q      (carrier_q),
        .preamble_length(preamble_length),
        .preamble       (preamble),
        .bin_step       (bin_step),
        .searching      (searching),
        .base_frequency (base_frequency),
        .pass           (pass),
        .accept         (accept),
        .clear_peak     (clear_peak),
        .seed           (seed),
        .metric_valid   (valid_released),
        .metric         (metric_released),
        .correlation_re (re_released),
        .correlation_im (im_released),
        .peak_busy      (busy_released),
        .best_k         (k_released)
    );

    tdmr_correlator_mutant #(
        .CORR_BINS(BINS)
    ) mutant (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .carrier_valid  (carrier_valid),
        .carrier_i      (carrier_i),
        .carrier_q      (carrier_q),
        .preamble_length(preamble_length),
        .preamble       (preamble),
        .bin_step       (bin_step),
        .searching      (searching),
        .base_frequency (base_frequency),
        .pass           (pass),
        .accept         (accept),
        .clear_peak     (clear_peak),
        .seed           (seed),
        .metric_valid   (valid_mutant),
        .metric         (metric_mutant),
        .correlation_re (re_mutant),
        .correlation_im (im_mutant),
        .peak_busy      (busy_mutant),
        .best_k         (k_mutant)
    );

    // Controller and peak search
    logic same_control;
    logic same_rows;

    assign same_control = released.derotate == mutant.derotate
        && released.symbol_i == mutant.symbol_i
        && released.symbol_q == mutant.symbol_q
        && released.insert == mutant.insert
        && released.insert_bank == mutant.insert_bank
        && released.next_bank == mutant.next_bank
        && released.stepping == mutant.stepping
        && released.step == mutant.step
        && released.finish == mutant.finish
        && released.metric_valid == mutant.metric_valid
        && released.bank_rotation == mutant.bank_rotation
        && released.preamble_valid == mutant.preamble_valid
        && released.preamble_sign == mutant.preamble_sign
        && released.bins_running == mutant.bins_running
        && released.scanning == mutant.scanning
        && released.scan_index == mutant.scan_index
        && released.scan_pass == mutant.scan_pass
        && released.best_metric == mutant.best_metric
        && released.best_k == mutant.best_k
        && released.u_input_gate.u_cell.enable_latch == mutant.u_input_gate.u_cell.enable_latch
        && released.u_row_gate.u_cell.enable_latch == mutant.u_row_gate.u_cell.enable_latch
        && released.u_peak_gate.u_cell.enable_latch == mutant.u_peak_gate.u_cell.enable_latch;

    always_comb begin
        same_rows = 1'b1;
        for (int class_index = 0; class_index < 4; class_index++) begin
            same_rows &= released.row[class_index] == mutant.row[class_index];
        end
    end

    // Bins, cut down to the digest of the ring
    logic [BINS-1:0] same_bin;

    for (genvar b = 0; b < BINS; b++) begin : gen_bin
        if (b == 0) begin : gen_free
            assign same_bin[b] = released.gen_bin[b].u_bin.digest == mutant.gen_bin[b].u_bin.digest;
        end else begin : gen_gated
            assign same_bin[b] = released.gen_bin[b].u_bin.digest == mutant.gen_bin[b].u_bin.digest
                && released.gen_bin[b].gen_gated.u_gate.u_cell.enable_latch
                    == mutant.gen_bin[b].gen_gated.u_gate.u_cell.enable_latch;
        end
    end

    // The ring is compared only in the steps, the only cycles that read it
    logic same_ring;

    assign same_ring = !released.stepping || released.read_select == mutant.read_select;

    // Both start in reset with their other registers equal. The mutant's ring
    // starts free, and the reset leaves it so.
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always @(*) begin
        if (first) begin
            assume (!rst_n);
            assume (same_control && same_rows && &same_bin);
        end else begin
`ifdef INDUCTION
            assert (same_control);
            assert (same_rows);
            assert (&same_bin);
            assert (same_ring);
`endif
            assert (valid_mutant == valid_released);
            assert (metric_mutant == metric_released);
            assert (re_mutant == re_released);
            assert (im_mutant == im_released);
            assert (busy_mutant == busy_released);
            assert (k_mutant == k_released);
        end
    end

endmodule
