// Polyphase RRC matched filter and interpolator.
// A request in a sample cycle asks for the 48-tap sum over the newest 48
// samples with the coefficients of one of 8 phases. Three lanes per rail take
// 16 taps each, one tap a cycle, so a result is ready 20 cycles after its
// request. Samples keep shifting in meanwhile, and the read offset steps once
// more for each of them.
module tdmr_matched_filter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       sample_valid,
    input  logic [9:0] sample_i,
    input  logic [9:0] sample_q,
    input  logic       request,
    input  logic [2:0] request_phase,
    input  logic       request_on_time,
    output logic       result_valid,
    output logic [9:0] result_i,
    output logic [9:0] result_q,
    output logic       result_on_time
);

    localparam int LANES = 3;
    localparam int LANE_TAPS = 16;
    localparam int SHIFTS = 2;
    localparam int WINDOW = LANE_TAPS + SHIFTS;
    localparam int LENGTH = LANES * LANE_TAPS + SHIFTS;

    // Clock gates
    // Each gate's enable is the OR of every condition under which a register
    // behind it loads, and its assertion holds each of those conditions, as
    // the registers' code states them, to the enable. scan_en opens every
    // gate, so shift clocks every flop.
    logic line_enable;
    logic sequencer_enable;
    logic operand_enable;
    logic product_enable;
    logic partial_enable;
    logic accumulator_enable;
    logic line_clock;
    logic sequencer_clock;
    logic operand_clock;
    logic product_clock;
    logic partial_clock;
    logic accumulator_clock;

    // Delay line: shifts on each sample.
    logic signed [9:0] line_i [LENGTH];
    logic signed [9:0] line_q [LENGTH];

    assign line_enable = sample_valid;

    tdmr_clock_gate u_line_gate (
        .clk        (clk),
        .enable     (line_enable),
        .test_enable(scan_en),
        .gated_clk  (line_clock)
    );

    a_line_gate: assert property (@(posedge clk) disable iff (!rst_n) sample_valid |-> line_enable)
        else $error("matched filter: delay line loads with its gate closed");

    always_ff @(posedge line_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < LENGTH; n++) begin
                line_i[n] <= 10'sd0;
                line_q[n] <= 10'sd0;
            end
        end else begin
            line_i[0] <= sample_i;
            line_q[0] <= sample_q;
            for (int n = 1; n < LENGTH; n++) begin
                line_i[n] <= line_i[n-1];
                line_q[n] <= line_q[n-1];
            end
        end
    end

    // Tap sequencer
    logic              active;
    logic [3:0]        tap;
    logic [WINDOW-1:0] offset;
    logic [2:0]        phase;
    logic              on_time;
    logic              last_tap;

    assign last_tap = active & (tap == 4'd15);

    // Sequencer: loads on a request and steps while active.
    assign sequencer_enable = request | active;

    tdmr_clock_gate u_sequencer_gate (
        .clk        (clk),
        .enable     (sequencer_enable),
        .test_enable(scan_en),
        .gated_clk  (sequencer_clock)
    );

    a_sequencer_gate: assert property (@(posedge clk) disable iff (!rst_n) (request || active) |-> sequencer_enable)
        else $error("matched filter: sequencer loads with its gate closed");

    always_ff @(posedge sequencer_clock or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            tap <= 4'd0;
            offset <= '0;
            phase <= 3'd0;
            on_time <= 1'b0;
        end else begin
            if (request) begin
                active <= 1'b1;
                tap <= 4'd0;
                offset <= WINDOW'(1);
                phase <= request_phase;
                on_time <= request_on_time;
            end else begin
                tap <= tap + 4'd1;
                if (sample_valid) begin
                    offset <= offset << 2;
                end else begin
                    offset <= offset << 1;
                end
                if (last_tap) begin
                    active <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_on_time <= 1'b0;
        end else if (last_tap) begin
            result_on_time <= on_time;
        end
    end

    // Coefficients
    logic signed [9:0] coefficient [LANES];

    tdmr_rrc_coefficients u_coefficients (
        .phase        (phase),
        .tap          (tap),
        .coefficient_0(coefficient[0]),
        .coefficient_1(coefficient[1]),
        .coefficient_2(coefficient[2])
    );

    // Operand read
    logic              read_valid;
    logic              read_first;
    logic              read_last;
    logic signed [9:0] operand_i [LANES];
    logic signed [9:0] operand_q [LANES];
    logic signed [9:0] weight [LANES];
    logic signed [9:0] window_i [LANES];
    logic signed [9:0] window_q [LANES];

    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            window_i[k] = 10'sd0;
            window_q[k] = 10'sd0;
            for (int n = 0; n < WINDOW; n++) begin
                window_i[k] = window_i[k] | ({10{offset[n]}} & line_i[k * LANE_TAPS + n]);
                window_q[k] = window_q[k] | ({10{offset[n]}} & line_q[k * LANE_TAPS + n]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_first <= 1'b0;
            read_last <= 1'b0;
        end else begin
            read_valid <= active;
            read_first <= active & (tap == 4'd0);
            read_last <= last_tap;
        end
    end

    // Operands: load in each active cycle.
    assign operand_enable = active;

    tdmr_clock_gate u_operand_gate (
        .clk        (clk),
        .enable     (operand_enable),
        .test_enable(scan_en),
        .gated_clk  (operand_clock)
    );

    a_operand_gate: assert property (@(posedge clk) disable iff (!rst_n) active |-> operand_enable)
        else $error("matched filter: operands load with their gate closed");

    always_ff @(posedge operand_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < LANES; k++) begin
                operand_i[k] <= 10'sd0;
                operand_q[k] <= 10'sd0;
                weight[k] <= 10'sd0;
            end
        end else begin
            for (int k = 0; k < LANES; k++) begin
                operand_i[k] <= window_i[k];
                operand_q[k] <= window_q[k];
                weight[k] <= coefficient[k];
            end
        end
    end

    // Products
    logic               product_valid;
    logic               product_first;
    logic               product_last;
    logic signed [19:0] full_product_i [LANES];
    logic signed [19:0] full_product_q [LANES];
    logic signed [18:0] product_i [LANES];
    logic signed [18:0] product_q [LANES];

    // Coefficients stay within 351, which keeps a product within 19 bits.
    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            full_product_i[k] = operand_i[k] * weight[k];
            full_product_q[k] = operand_q[k] * weight[k];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
        end else begin
            product_valid <= read_valid;
            product_first <= read_first;
            product_last <= read_last;
        end
    end

    // Products: load on a valid read.
    assign product_enable = read_valid;

    tdmr_clock_gate u_product_gate (
        .clk        (clk),
        .enable     (product_enable),
        .test_enable(scan_en),
        .gated_clk  (product_clock)
    );

    a_product_gate: assert property (@(posedge clk) disable iff (!rst_n) read_valid |-> product_enable)
        else $error("matched filter: products load with their gate closed");

    always_ff @(posedge product_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < LANES; k++) begin
                product_i[k] <= 19'sd0;
                product_q[k] <= 19'sd0;
            end
        end else begin
            for (int k = 0; k < LANES; k++) begin
                product_i[k] <= full_product_i[k][18:0];
                product_q[k] <= full_product_q[k][18:0];
            end
        end
    end

    // Lane sum
    logic               partial_valid;
    logic               partial_first;
    logic               partial_last;
    logic signed [20:0] partial_i;
    logic signed [20:0] partial_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_first <= 1'b0;
            partial_last <= 1'b0;
        end else begin
            partial_valid <= product_valid;
            partial_first <= product_first;
            partial_last <= product_last;
        end
    end

    // Lane sums: load on valid products.
    assign partial_enable = product_valid;

    tdmr_clock_gate u_partial_gate (
        .clk        (clk),
        .enable     (partial_enable),
        .test_enable(scan_en),
        .gated_clk  (partial_clock)
    );

    a_partial_gate: assert property (@(posedge clk) disable iff (!rst_n) product_valid |-> partial_enable)
        else $error("matched filter: lane sums load with their gate closed");

    always_ff @(posedge partial_clock or negedge rst_n) begin
        if (!rst_n) begin
            partial_i <= 21'sd0;
            partial_q <= 21'sd0;
        end else begin
            partial_i <= 21'(product_i[0]) + 21'(product_i[1]) + 21'(product_i[2]);
            partial_q <= 21'(product_q[0]) + 21'(product_q[1]) + 21'(product_q[2]);
        end
    end

    // Accumulator
    // The first tap starts from half an output LSB, so that the top bits of
    // the sum are the rounded result.
    localparam logic signed [21:0] ROUNDING = 22'sd2048;

    logic signed [21:0] accumulator_i;
    logic signed [21:0] accumulator_q;
    logic signed [21:0] base_i;
    logic signed [21:0] base_q;

    assign base_i = partial_first ? ROUNDING : accumulator_i;
    assign base_q = partial_first ? ROUNDING : accumulator_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= partial_last;
        end
    end

    // Accumulators: load on valid lane sums.
    assign accumulator_enable = partial_valid;

    tdmr_clock_gate u_accumulator_gate (
        .clk        (clk),
        .enable     (accumulator_enable),
        .test_enable(scan_en),
        .gated_clk  (accumulator_clock)
    );

    a_accumulator_gate: assert property (@(posedge clk) disable iff (!rst_n) partial_valid |-> accumulator_enable)
        else $error("matched filter: accumulators load with their gate closed");

    always_ff @(posedge accumulator_clock or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_i <= 22'sd0;
            accumulator_q <= 22'sd0;
        end else begin
            accumulator_i <= base_i + 22'(partial_i);
            accumulator_q <= base_q + 22'(partial_q);
        end
    end

    assign result_i = accumulator_i[21:12];
    assign result_q = accumulator_q[21:12];

endmodule
