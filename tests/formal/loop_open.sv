// Proof harness: once the search opens the carrier loop, it keeps it open for the next cycle too
module loop_open (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic [15:0] bin_step,
    input  logic [19:0] lock_timeout,
    input  logic [19:0] sync_timeout,
    input  logic [6:0]  preamble_length,
    input  logic [11:0] slot_length,
    input  logic        metric_valid,
    input  logic        peak_busy,
    input  logic [3:0]  best_k,
    input  logic        locked,
    input  logic        in_sync
);

    logic        searching;
    logic [19:0] base_frequency;
    logic [2:0]  pass;
    logic        accept;
    logic        clear_peak;
    logic        loop_closed;
    logic        seed;
    logic [19:0] seed_frequency;
    logic [3:0]  best_bin;
    logic        search_restart_event;

    tdmr_search #(
        .CORR_BINS(`BINS)
    ) search (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .enable              (enable),
        .bin_step            (bin_step),
        .lock_timeout        (lock_timeout),
        .sync_timeout        (sync_timeout),
        .preamble_length     (preamble_length),
        .slot_length         (slot_length),
        .metric_valid        (metric_valid),
        .peak_busy           (peak_busy),
        .best_k              (best_k),
        .locked              (locked),
        .in_sync             (in_sync),
        .searching           (searching),
        .base_frequency      (base_frequency),
        .pass                (pass),
        .accept              (accept),
        .clear_peak          (clear_peak),
        .loop_closed         (loop_closed),
        .seed                (seed),
        .seed_frequency      (seed_frequency),
        .best_bin            (best_bin),
        .search_restart_event(search_restart_event)
    );

    // Codes of the search's state_t
    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] SEARCH = 3'd1;
    localparam logic [2:0] TRACK = 3'd4;

    // Loop state at the last two edges, as the carrier harness keeps it
    logic first = 1'b1;
    logic closed_last = 1'b0;
    logic closed_before = 1'b0;

    always_ff @(posedge clk) begin
        first <= 1'b0;
        closed_last <= loop_closed;
        closed_before <= closed_last;
    end

    always @(*) begin
        if (first) begin
            assume (!rst_n);
        end else begin
`ifdef INDUCTION
            assert (loop_closed == (search.state == TRACK));
            assert (!(closed_last && !loop_closed) || search.state == IDLE || search.state == SEARCH);
`endif
            assert (!(closed_before && !closed_last) || !loop_closed);
        end
    end

endmodule
