// Frequency search control.
// With the carrier loop open, the search runs 16/CORR_BINS passes of one frame
// plus P-1 correlator outputs and gives the correlator the base offset of each.
// It then builds f(k) of the best bin by repeated adds, seeds the NCO and closes
// the loop. It starts again if the loop stays unlocked for lock_timeout symbols,
// or frame sync stays out of sync for sync_timeout symbols after the loop closes.
// Every change of state falls on a correlator output, between two symbols.
module tdmr_search #(
    parameter int CORR_BINS = 4
) (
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
    input  logic        in_sync,
    output logic        searching,
    output logic [19:0] base_frequency,
    output logic [2:0]  pass,
    output logic        accept,
    output logic        clear_peak,
    output logic        loop_closed,
    output logic        seed,
    output logic [19:0] seed_frequency,
    output logic [3:0]  best_bin,
    output logic        search_restart_event
);

    localparam int PASSES = 16 / CORR_BINS;
    localparam int STEP_SHIFT = $clog2(CORR_BINS);

    typedef enum logic [2:0] {
        IDLE,
        SEARCH,
        SETTLE,
        SEED,
        TRACK
    } state_t;

    state_t state;

    // Outputs per pass: one frame and P - 1
    logic [18:0] pass_end;
    logic [18:0] ignored;
    logic [18:0] outputs;

    always_ff @(posedge clk) begin
        pass_end <= 19'(slot_length) * 19'd96 + 19'(preamble_length) * 19'd2 - 19'd2;
        ignored <= preamble_length == 7'd0 ? 19'd0 : 19'(preamble_length) - 19'd1;
    end

    assign searching = state == SEARCH || state == SETTLE || state == SEED;
    assign accept = state == SEARCH && outputs >= ignored;

    // Search, seed, lock and sync timeouts
    logic [19:0] base;
    logic [3:0]  seed_count;
    logic [19:0] unlocked_symbols;
    logic [19:0] unsynced_symbols;
    logic        start;
    logic        lock_timed_out;
    logic        sync_timed_out;

    assign base_frequency = state == TRACK ? 20'd0 : base;
    assign seed_frequency = base;
    assign lock_timed_out = lock_timeout != 20'd0 && !locked && unlocked_symbols + 20'd1 >= lock_timeout;
    assign sync_timed_out = sync_timeout != 20'd0 && !in_sync && unsynced_symbols + 20'd1 >= sync_timeout;
    assign start = metric_valid && ((state == IDLE) || (state == TRACK && (lock_timed_out || sync_timed_out)));

    // Control and pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            loop_closed <= 1'b0;
            seed <= 1'b0;
            clear_peak <= 1'b0;
            search_restart_event <= 1'b0;
        end else begin
            seed <= 1'b0;
            clear_peak <= 1'b0;
            search_restart_event <= 1'b0;
            if (!enable) begin
                state <= IDLE;
                loop_closed <= 1'b0;
            end else if (start) begin
                state <= SEARCH;
                loop_closed <= 1'b0;
                clear_peak <= 1'b1;
                search_restart_event <= state == TRACK;
            end else begin
                case (state)
                    SEARCH: begin
                        if (metric_valid && outputs == pass_end && 32'(pass) == PASSES - 1) begin
                            state <= SETTLE;
                        end
                    end
                    SETTLE: begin
                        if (!peak_busy) begin
                            state <= SEED;
                        end
                    end
                    SEED: begin
                        if (seed_count == 4'd0) begin
                            state <= TRACK;
                            loop_closed <= 1'b1;
                            seed <= 1'b1;
                        end
                    end
                    TRACK: begin
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // Counters and offsets: load while disabled, on correlator outputs, and in
    // SETTLE and SEED. The enable takes every output, so that it stays off the
    // timeout comparisons behind start.
    logic counter_enable;
    logic counter_clock;

    assign counter_enable = !enable || metric_valid || state == SETTLE || state == SEED;

    tdmr_clock_gate u_counter_gate (
        .clk        (clk),
        .enable     (counter_enable),
        .test_enable(scan_en),
        .gated_clk  (counter_clock)
    );

    a_counter_gate: assert property (@(posedge clk) disable iff (!rst_n)
        (!enable || start || (state == SEARCH && metric_valid) || (state == SETTLE && !peak_busy) || state == SEED
            || (state == TRACK && metric_valid)) |-> counter_enable)
        else $error("search: counters or offsets load with their gate closed");

    always_ff @(posedge counter_clock or negedge rst_n) begin
        if (!rst_n) begin
            pass <= '0;
            outputs <= '0;
            base <= '0;
            seed_count <= '0;
            unlocked_symbols <= '0;
            unsynced_symbols <= '0;
            best_bin <= '0;
        end else begin
            if (!enable) begin
                base <= '0;
            end else if (start) begin
                pass <= '0;
                outputs <= '0;
                base <= -(20'(bin_step) << 3);
            end else begin
                case (state)
                    SEARCH: begin
                        if (metric_valid) begin
                            if (outputs != pass_end) begin
                                outputs <= outputs + 19'd1;
                            end else if (32'(pass) != PASSES - 1) begin
                                pass <= pass + 3'd1;
                                outputs <= '0;
                                base <= base + (20'(bin_step) << STEP_SHIFT);
                            end
                        end
                    end
                    SETTLE: begin
                        if (!peak_busy) begin
                            base <= -(20'(bin_step) << 3);
                            seed_count <= best_k;
                        end
                    end
                    SEED: begin
                        if (seed_count != 4'd0) begin
                            base <= base + 20'(bin_step);
                            seed_count <= seed_count - 4'd1;
                        end else begin
                            best_bin <= best_k;
                            unlocked_symbols <= '0;
                            unsynced_symbols <= '0;
                        end
                    end
                    TRACK: begin
                        if (metric_valid) begin
                            unlocked_symbols <= locked ? 20'd0 : unlocked_symbols + 20'd1;
                            unsynced_symbols <= in_sync ? 20'd0 : unsynced_symbols + 20'd1;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
