// Gardner timing recovery around the polyphase matched filter.
// The NCO holds the next output position in samples ahead of the newest
// sample, and asks the filter for an output when that position falls before
// the next sample. Outputs alternate between on-time and mid-symbol points,
// and each on-time point gives a Gardner error, formed bit-serially over the
// mid point's bits, that the PI filter turns into the next symbol's step.
module tdmr_timing (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       sample_valid,
    input  logic [9:0] sample_i,
    input  logic [9:0] sample_q,
    input  logic [4:0] timing_kp,
    input  logic [4:0] timing_ki,
    output logic       symbol_valid,
    output logic [9:0] symbol_i,
    output logic [9:0] symbol_q
);

    // Clock gates
    // Each gate's enable is the OR of every condition under which a register
    // behind it loads, and its assertion holds each of those conditions, as
    // the registers' code states them, to the enable. scan_en opens every
    // gate, so shift clocks every flop.
    // Gates of registers with a reset also open while rst_n is low. Where the
    // reset synchronizer starts low, a simulator sees no falling edge of
    // rst_n, and those registers take their reset values only on a clock edge.
    // Such an edge always meets the reset branch, so a register that loads on
    // every other term of its gate's enable loads on every gated edge and has
    // no hold multiplexer. A register that loads on fewer terms keeps its own
    // condition.
    logic nco_enable;
    logic symbol_enable;
    logic detector_enable;
    logic term_enable;
    logic integral_enable;
    logic correction_enable;
    logic nco_clock;
    logic symbol_clock;
    logic detector_clock;
    logic term_clock;
    logic integral_clock;
    logic correction_clock;

    // NCO
    // The position has 3 integer and 16 fraction bits. The correction is
    // limited to half a sample, so outputs are at least 3 samples apart and
    // on-time outputs at least 7, which the filter and the symbol-rate units
    // need.
    logic [18:0]        position;
    logic               on_time_next;
    logic signed [15:0] correction;
    logic signed [15:0] held_correction;
    logic signed [15:0] step_correction;
    logic [18:0]        step;
    logic               request;

    assign step_correction = on_time_next ? correction : held_correction;
    assign step = {2'b01, ~step_correction[15], step_correction};
    assign request = sample_valid & (position[18:16] == 3'd1);

    // NCO: steps on each sample.
    assign nco_enable = sample_valid | ~rst_n;

    tdmr_clock_gate u_nco_gate (
        .clk        (clk),
        .enable     (nco_enable),
        .test_enable(scan_en),
        .gated_clk  (nco_clock)
    );

    a_nco_gate: assert property (@(posedge clk) disable iff (!rst_n) sample_valid |-> nco_enable)
        else $error("timing: NCO loads with its gate closed");

    always_ff @(posedge nco_clock or negedge rst_n) begin
        if (!rst_n) begin
            position <= 19'h10000;
            on_time_next <= 1'b1;
            held_correction <= 16'sd0;
        end else if (request) begin
            position <= position + step;
            on_time_next <= ~on_time_next;
            held_correction <= step_correction;
        end else begin
            position[18:16] <= position[18:16] - 3'd1;
        end
    end

    // Matched filter
    logic       result_valid;
    logic [9:0] result_i;
    logic [9:0] result_q;
    logic       result_on_time;

    tdmr_matched_filter u_filter (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .request        (request),
        .request_phase  (position[15:13]),
        .request_on_time(on_time_next),
        .result_valid   (result_valid),
        .result_i       (result_i),
        .result_q       (result_q),
        .result_on_time (result_on_time)
    );

    // Symbol, mid point and differences
    logic [3:0]         detector_count;
    logic signed [11:0] difference_sum;
    logic signed [9:0]  middle_i;
    logic signed [9:0]  middle_q;
    logic signed [10:0] difference_i;
    logic signed [10:0] difference_q;
    logic               on_time_result;

    assign on_time_result = result_valid & result_on_time;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_valid <= 1'b0;
        end else begin
            symbol_valid <= on_time_result;
        end
    end

    // Symbol and differences: load on an on-time output.
    assign symbol_enable = on_time_result | ~rst_n;

    tdmr_clock_gate u_symbol_gate (
        .clk        (clk),
        .enable     (symbol_enable),
        .test_enable(scan_en),
        .gated_clk  (symbol_clock)
    );

    a_symbol_gate: assert property (@(posedge clk) disable iff (!rst_n) on_time_result |-> symbol_enable)
        else $error("timing: symbol loads with its gate closed");

    always_ff @(posedge symbol_clock or negedge rst_n) begin
        if (!rst_n) begin
            symbol_i <= 10'd0;
            symbol_q <= 10'd0;
            difference_i <= 11'sd0;
            difference_q <= 11'sd0;
        end else begin
            symbol_i <= result_i;
            symbol_q <= result_q;
            difference_i <= $signed(symbol_i) - $signed(result_i);
            difference_q <= $signed(symbol_q) - $signed(result_q);
        end
    end

    // Mid point and detector: load on each output and step while the error
    // is formed.
    assign detector_enable = result_valid | (detector_count != 4'd0) | ~rst_n;

    tdmr_clock_gate u_detector_gate (
        .clk        (clk),
        .enable     (detector_enable),
        .test_enable(scan_en),
        .gated_clk  (detector_clock)
    );

    a_detector_gate: assert property (@(posedge clk) disable iff (!rst_n)
        ((result_valid && !result_on_time) || (detector_count != 4'd0 && detector_count != 4'd11)
         || on_time_result || detector_count != 4'd0 || detector_count == 4'd11) |-> detector_enable)
        else $error("timing: mid point or detector loads with its gate closed");

    always_ff @(posedge detector_clock or negedge rst_n) begin
        if (!rst_n) begin
            middle_i <= 10'sd0;
            middle_q <= 10'sd0;
        end else begin
            if (result_valid && !result_on_time) begin
                middle_i <= result_i;
                middle_q <= result_q;
            end else if (detector_count != 4'd0 && detector_count != 4'd11) begin
                middle_i <= middle_i <<< 1;
                middle_q <= middle_q <<< 1;
            end
        end
    end

    // Gardner detector
    // The error is summed over the mid point's bits, one a cycle from the sign
    // bit down, which weighs -512. The mid point shifts out of its own
    // register, because the next mid output comes at least 18 cycles later.
    logic               bit_i;
    logic               bit_q;
    logic signed [11:0] addend;
    logic signed [20:0] detector_sum;
    logic signed [20:0] sum_base;
    logic signed [20:0] sum_term;
    logic               sign_bit;
    logic               detector_valid;

    assign bit_i = middle_i[9];
    assign bit_q = middle_q[9];
    assign sign_bit = (detector_count == 4'd10);

    always_comb begin
        case ({bit_q, bit_i})
            2'b01: addend = 12'(difference_i);
            2'b10: addend = 12'(difference_q);
            2'b11: addend = difference_sum;
            default: addend = 12'sd0;
        endcase
    end

    assign sum_base = sign_bit ? 21'sd0 : (detector_sum <<< 1);
    assign sum_term = sign_bit ? -21'(addend) : 21'(addend);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detector_valid <= 1'b0;
        end else begin
            detector_valid <= (detector_count == 4'd1);
        end
    end

    always_ff @(posedge detector_clock or negedge rst_n) begin
        if (!rst_n) begin
            detector_count <= 4'd0;
            difference_sum <= 12'sd0;
            detector_sum <= 21'sd0;
        end else begin
            if (on_time_result) begin
                detector_count <= 4'd11;
            end else if (detector_count != 4'd0) begin
                detector_count <= detector_count - 4'd1;
            end
            if (detector_count == 4'd11) begin
                difference_sum <= 12'(difference_i) + 12'(difference_q);
            end
            if (detector_count != 4'd0 && detector_count != 4'd11) begin
                detector_sum <= sum_base + sum_term;
            end
        end
    end

    // Loop filter
    // Both shifts round to nearest, because a truncated integrator drifts
    // by half an LSB a symbol and leaves a steady timing offset.
    logic signed [21:0] proportional_scaled;
    logic signed [21:0] integral_scaled;
    logic signed [20:0] proportional;
    logic signed [20:0] integral_step;
    logic signed [15:0] integral;
    logic signed [21:0] integral_sum;
    logic signed [21:0] correction_sum;
    logic               proportional_valid;
    logic               integral_valid;

    assign proportional_scaled = $signed({detector_sum, 1'b0}) >>> timing_kp;
    assign integral_scaled = $signed({detector_sum, 1'b0}) >>> timing_ki;
    assign integral_sum = 22'(integral) + 22'(integral_step);
    assign correction_sum = 22'(integral) + 22'(proportional);

    function automatic logic signed [15:0] saturate(input logic signed [21:0] value);
        if (value > 22'sd32767) begin
            return 16'sd32767;
        end
        if (value < -22'sd32768) begin
            return -16'sd32768;
        end
        return value[15:0];
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proportional_valid <= 1'b0;
            integral_valid <= 1'b0;
        end else begin
            proportional_valid <= detector_valid;
            integral_valid <= proportional_valid;
        end
    end

    // Scaled terms: load on a valid error.
    assign term_enable = detector_valid | ~rst_n;

    tdmr_clock_gate u_term_gate (
        .clk        (clk),
        .enable     (term_enable),
        .test_enable(scan_en),
        .gated_clk  (term_clock)
    );

    a_term_gate: assert property (@(posedge clk) disable iff (!rst_n) detector_valid |-> term_enable)
        else $error("timing: scaled terms load with their gate closed");

    always_ff @(posedge term_clock or negedge rst_n) begin
        if (!rst_n) begin
            proportional <= 21'sd0;
            integral_step <= 21'sd0;
        end else begin
            proportional <= $signed(proportional_scaled[21:1]) + 21'(proportional_scaled[0]);
            integral_step <= $signed(integral_scaled[21:1]) + 21'(integral_scaled[0]);
        end
    end

    // Integral: loads on valid terms.
    assign integral_enable = proportional_valid | ~rst_n;

    tdmr_clock_gate u_integral_gate (
        .clk        (clk),
        .enable     (integral_enable),
        .test_enable(scan_en),
        .gated_clk  (integral_clock)
    );

    a_integral_gate: assert property (@(posedge clk) disable iff (!rst_n) proportional_valid |-> integral_enable)
        else $error("timing: integral loads with its gate closed");

    always_ff @(posedge integral_clock or negedge rst_n) begin
        if (!rst_n) begin
            integral <= 16'sd0;
        end else begin
            integral <= saturate(integral_sum);
        end
    end

    // Correction: loads on a valid integral.
    assign correction_enable = integral_valid | ~rst_n;

    tdmr_clock_gate u_correction_gate (
        .clk        (clk),
        .enable     (correction_enable),
        .test_enable(scan_en),
        .gated_clk  (correction_clock)
    );

    a_correction_gate: assert property (@(posedge clk) disable iff (!rst_n) integral_valid |-> correction_enable)
        else $error("timing: correction loads with its gate closed");

    always_ff @(posedge correction_clock or negedge rst_n) begin
        if (!rst_n) begin
            correction <= 16'sd0;
        end else begin
            correction <= saturate(correction_sum);
        end
    end

endmodule
