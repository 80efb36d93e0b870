// Frame sync on the bin 0 correlator metric.
// Once the carrier loop is locked, a metric at or above the threshold becomes the
// candidate, a larger one inside the window replaces it, and a full window without
// one confirms it. In sync, the flywheel checks the metric once a frame, takes the
// quadrant on a hit and drops sync after miss_limit misses in a row. After samples
// are lost, frame sync hunts again only once the correlation window has refilled.
module tdmr_frame_sync (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        locked,
    input  logic        metric_valid,
    input  logic [11:0] metric,
    input  logic [11:0] correlation_re,
    input  logic [11:0] correlation_im,
    input  logic [15:0] sync_threshold,
    input  logic [10:0] sync_window,
    input  logic [3:0]  miss_limit,
    input  logic [6:0]  preamble_length,
    input  logic [11:0] slot_length,
    input  logic        resync,
    input  logic        samples_lost,
    output logic        candidate,
    output logic        confirm,
    output logic        in_sync,
    output logic        sync_lost,
    output logic [1:0]  ambiguity,
    output logic [1:0]  sync_state,
    output logic [15:0] peak_metric,
    output logic        sync_event,
    output logic        sync_lost_event
);

    typedef enum logic [1:0] {
        WAIT_LOCK = 2'd0,
        HUNT      = 2'd1,
        CANDIDATE = 2'd2,
        SYNCED    = 2'd3
    } state_t;

    state_t state;

    assign sync_state = state;
    assign in_sync = state == SYNCED;
    assign sync_event = confirm;
    assign sync_lost_event = sync_lost;

    // Frame length and window
    logic [18:0] frame_last;
    logic [10:0] window_length;
    logic [3:0]  miss_bound;

    always_ff @(posedge clk) begin
        frame_last <= 19'(slot_length) * 19'd96 + 19'(preamble_length) - 19'd1;
    end

    // The window ends before the next frame's preamble, so the flywheel checks it
    logic [10:0] window_capped;

    assign window_capped = sync_window > 11'd2032 ? 11'd2032 : sync_window;
    assign window_length = 19'(window_capped) > frame_last ? frame_last[10:0] : window_capped;
    assign miss_bound = miss_limit == 4'd0 ? 4'd1 : miss_limit;

    // Peak quadrant
    logic [11:0] magnitude_re;
    logic [11:0] magnitude_im;
    logic [1:0]  quadrant;

    assign magnitude_re = correlation_re[11] ? 12'(-correlation_re) : correlation_re;
    assign magnitude_im = correlation_im[11] ? 12'(-correlation_im) : correlation_im;

    always_comb begin
        if (magnitude_re >= magnitude_im) begin
            quadrant = correlation_re[11] ? 2'd2 : 2'd0;
        end else begin
            quadrant = correlation_im[11] ? 2'd3 : 2'd1;
        end
    end

    // Refill after lost samples
    // Frame sync stays in HUNT while the ADC domain's reset holds the FIFO and for
    // P + 16 metrics after it, so no peak carries the timing of symbols made before
    // the gap. Those are the P symbols of the correlator's window, up to seven whose
    // matched-filter taps reach back before the gap, one metric in flight, and
    // eight to spare while the loops settle from the symbols that mix both sides.
    logic [7:0] refill_count;
    logic       refilling;
    logic       restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refill_count <= '0;
        end else if (samples_lost) begin
            refill_count <= 8'(preamble_length) + 8'd16;
        end else if (metric_valid && refilling) begin
            refill_count <= refill_count - 8'd1;
        end
    end

    assign refilling = refill_count != 8'd0;
    assign restart = resync || samples_lost || refilling;

    // Decisions
    logic        above;
    logic        larger;
    logic [11:0] candidate_metric;
    logic [1:0]  candidate_quadrant;
    logic [10:0] window_count;
    logic [18:0] position;
    logic [18:0] next_position;
    logic [3:0]  misses;

    assign above = 16'(metric) >= sync_threshold;
    assign larger = metric > candidate_metric;
    assign next_position = position == frame_last ? 19'd0 : position + 19'd1;

    // State and pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAIT_LOCK;
            candidate <= 1'b0;
            confirm <= 1'b0;
            sync_lost <= 1'b0;
        end else begin
            candidate <= 1'b0;
            confirm <= 1'b0;
            sync_lost <= 1'b0;
            if (!enable || !locked) begin
                state <= WAIT_LOCK;
                sync_lost <= state == SYNCED;
            end else if (restart) begin
                state <= HUNT;
                sync_lost <= state == SYNCED;
            end else if (state == WAIT_LOCK) begin
                state <= HUNT;
            end else if (metric_valid) begin
                if ((state == HUNT && above) || (state == CANDIDATE && larger)) begin
                    state <= CANDIDATE;
                    candidate <= 1'b1;
                end else if (state == CANDIDATE) begin
                    if (window_count + 11'd1 >= window_length) begin
                        state <= SYNCED;
                        confirm <= 1'b1;
                    end
                end else if (state == SYNCED && next_position == 19'd0) begin
                    if (!above && misses + 4'd1 >= miss_bound) begin
                        state <= HUNT;
                        sync_lost <= 1'b1;
                    end
                end
            end
        end
    end

    // Candidate, window, position and flywheel: load on each metric while
    // locked, out of WAIT_LOCK and without a restart.
    // The gate also opens while the block is disabled, which includes reset.
    // At power-on the core reset may start low without an edge, and simulation
    // then resets these registers only on an edge of their clock; the host
    // reads peak_metric and ambiguity from reset on.
    logic decision_load;
    logic decision_enable;
    logic decision_clock;

    assign decision_load = enable && locked && !restart && state != WAIT_LOCK && metric_valid;
    assign decision_enable = !enable || decision_load;

    tdmr_clock_gate u_decision_gate (
        .clk        (clk),
        .enable     (decision_enable),
        .test_enable(scan_en),
        .gated_clk  (decision_clock)
    );

    a_decision_gate: assert property (@(posedge clk) disable iff (!rst_n)
        (enable && locked && !restart && state != WAIT_LOCK && metric_valid) |-> decision_enable)
        else $error("frame sync: candidate, window, position or flywheel loads with its gate closed");

    always_ff @(posedge decision_clock or negedge rst_n) begin
        if (!rst_n) begin
            ambiguity <= '0;
            peak_metric <= '0;
            candidate_metric <= '0;
            candidate_quadrant <= '0;
            window_count <= '0;
            position <= '0;
            misses <= '0;
        end else if (decision_load) begin
            position <= next_position;
            if ((state == HUNT && above) || (state == CANDIDATE && larger)) begin
                candidate_metric <= metric;
                candidate_quadrant <= quadrant;
                peak_metric <= 16'(metric);
                window_count <= '0;
                position <= '0;
            end else if (state == CANDIDATE) begin
                window_count <= window_count + 11'd1;
                if (window_count + 11'd1 >= window_length) begin
                    ambiguity <= candidate_quadrant;
                    misses <= '0;
                end
            end else if (state == SYNCED && next_position == 19'd0) begin
                peak_metric <= 16'(metric);
                if (above) begin
                    ambiguity <= quadrant;
                    misses <= '0;
                end else if (misses + 4'd1 < miss_bound) begin
                    misses <= misses + 4'd1;
                end
            end
        end
    end

endmodule
