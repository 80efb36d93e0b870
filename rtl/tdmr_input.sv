// Input stage: ADC register, clock-crossing FIFO, DC removal, I/Q correction.
// Each sample leaves the FIFO at most once every six cycles and then takes
// four stages. The DC estimate of each rail is updated two stages after its
// sample, before the next sample needs it, and one multiplier forms the two
// I/Q correction products in successive cycles.
module tdmr_input (
    input  logic       adc_clk,
    input  logic       adc_rst_n,
    input  logic       count_rst_n,
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       test_mode,
    input  logic [9:0] adc_i,
    input  logic [9:0] adc_q,
    input  logic [3:0] dc_shift,
    input  logic [9:0] iq_gain,
    input  logic [9:0] iq_phase,
    output logic       sample_valid,
    output logic [9:0] sample_i,
    output logic [9:0] sample_q,
    output logic       adc_in_reset
);

    // Sample count
    // It runs through adc_rst_n, which only the core reset's own synchronizer
    // in this domain clears, so the read half can count the samples lost.
    logic [2:0] sample_count;

    always_ff @(posedge adc_clk or negedge count_rst_n) begin
        if (!count_rst_n) begin
            sample_count <= 3'd0;
        end else begin
            sample_count <= sample_count + 3'd1;
        end
    end

    // ADC register
    logic [22:0] adc_sample;

    always_ff @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            adc_sample <= 23'd0;
        end else begin
            adc_sample <= {sample_count, adc_q, adc_i};
        end
    end

    // Clock crossing
    logic        fifo_valid;
    logic [19:0] fifo_data;

    tdmr_adc_fifo u_fifo (
        .adc_clk     (adc_clk),
        .adc_rst_n   (adc_rst_n),
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .write_data  (adc_sample),
        .read_valid  (fifo_valid),
        .read_data   (fifo_data),
        .adc_in_reset(adc_in_reset)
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
    logic level_enable;
    logic step_enable;
    logic estimate_enable;
    logic sample_enable;
    logic level_clock;
    logic step_clock;
    logic estimate_clock;
    logic sample_clock;

    // Stage 1: DC removal and estimate residual
    logic signed [9:0]  raw_i;
    logic signed [9:0]  raw_q;
    logic signed [17:0] dc_i;
    logic signed [17:0] dc_q;
    logic signed [10:0] centered_i;
    logic signed [10:0] centered_q;
    logic               valid_1;
    logic signed [9:0]  level_i;
    logic signed [9:0]  level_q;
    logic signed [18:0] residual_i;
    logic signed [18:0] residual_q;

    assign raw_i = fifo_data[9:0];
    assign raw_q = fifo_data[19:10];
    assign centered_i = raw_i - $signed(dc_i[17:8]);
    assign centered_q = raw_q - $signed(dc_q[17:8]);

    function automatic logic signed [9:0] saturate(input logic signed [10:0] value);
        if (value > 11'sd511) begin
            return 10'sd511;
        end
        if (value < -11'sd512) begin
            return -10'sd512;
        end
        return value[9:0];
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= fifo_valid;
        end
    end

    // Levels and residuals: load on each sample.
    assign level_enable = fifo_valid | ~rst_n;

    tdmr_clock_gate u_level_gate (
        .clk        (clk),
        .enable     (level_enable),
        .test_enable(scan_en),
        .gated_clk  (level_clock)
    );

    a_level_gate: assert property (@(posedge clk) disable iff (!rst_n) fifo_valid |-> level_enable)
        else $error("input: levels load with their gate closed");

    always_ff @(posedge level_clock or negedge rst_n) begin
        if (!rst_n) begin
            level_i <= 10'sd0;
            level_q <= 10'sd0;
            residual_i <= 19'sd0;
            residual_q <= 19'sd0;
        end else begin
            level_i <= saturate(centered_i);
            level_q <= saturate(centered_q);
            residual_i <= $signed({raw_i, 8'd0}) - dc_i;
            residual_q <= $signed({raw_q, 8'd0}) - dc_q;
        end
    end

    // Stage 2: estimate step, gain product
    logic               valid_2;
    logic signed [17:0] step_i;
    logic signed [17:0] step_q;
    logic signed [9:0]  multiplicand;
    logic signed [9:0]  multiplier;
    logic signed [19:0] full_product;
    logic signed [9:0]  product;

    assign multiplicand = valid_1 ? level_q : level_i;
    assign multiplier = valid_1 ? iq_gain : iq_phase;
    assign full_product = multiplicand * multiplier;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    // Steps and products: the steps load on a valid level, the product in
    // that cycle and the next.
    assign step_enable = valid_1 | valid_2 | ~rst_n;

    tdmr_clock_gate u_step_gate (
        .clk        (clk),
        .enable     (step_enable),
        .test_enable(scan_en),
        .gated_clk  (step_clock)
    );

    a_step_gate: assert property (@(posedge clk) disable iff (!rst_n) (valid_1 || valid_2) |-> step_enable)
        else $error("input: steps or product load with their gate closed");

    always_ff @(posedge step_clock or negedge rst_n) begin
        if (!rst_n) begin
            step_i <= 18'sd0;
            step_q <= 18'sd0;
            product <= 10'sd0;
        end else begin
            if (valid_1) begin
                step_i <= 18'(residual_i >>> dc_shift);
                step_q <= 18'(residual_q >>> dc_shift);
            end
            product <= full_product[19:10];
        end
    end

    // Stage 3: estimate update, phase product
    logic               valid_3;
    logic signed [9:0]  gain_term;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    // Estimates and gain term: load on a valid step, and the estimates clear
    // while DC removal is off.
    assign estimate_enable = (dc_shift == 4'd0) | valid_2 | ~rst_n;

    tdmr_clock_gate u_estimate_gate (
        .clk        (clk),
        .enable     (estimate_enable),
        .test_enable(scan_en),
        .gated_clk  (estimate_clock)
    );

    a_estimate_gate: assert property (@(posedge clk) disable iff (!rst_n) ((dc_shift == 4'd0) || valid_2) |-> estimate_enable)
        else $error("input: estimates load with their gate closed");

    always_ff @(posedge estimate_clock or negedge rst_n) begin
        if (!rst_n) begin
            dc_i <= 18'sd0;
            dc_q <= 18'sd0;
            gain_term <= 10'sd0;
        end else begin
            if (dc_shift == 4'd0) begin
                dc_i <= 18'sd0;
                dc_q <= 18'sd0;
            end else begin
                dc_i <= dc_i + step_i;
                dc_q <= dc_q + step_q;
            end
            if (valid_2) begin
                gain_term <= product;
            end
        end
    end

    // Stage 4: Q correction
    logic signed [11:0] corrected_q;

    assign corrected_q = 12'(level_q) + 12'(gain_term) - 12'(product);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= valid_3;
        end
    end

    // Output samples: load on a valid estimate update.
    assign sample_enable = valid_3 | ~rst_n;

    tdmr_clock_gate u_sample_gate (
        .clk        (clk),
        .enable     (sample_enable),
        .test_enable(scan_en),
        .gated_clk  (sample_clock)
    );

    a_sample_gate: assert property (@(posedge clk) disable iff (!rst_n) valid_3 |-> sample_enable)
        else $error("input: output samples load with their gate closed");

    always_ff @(posedge sample_clock or negedge rst_n) begin
        if (!rst_n) begin
            sample_i <= 10'd0;
            sample_q <= 10'd0;
        end else begin
            sample_i <= level_i;
            if (corrected_q > 12'sd511) begin
                sample_q <= 10'h1ff;
            end else if (corrected_q < -12'sd512) begin
                sample_q <= 10'h200;
            end else begin
                sample_q <= corrected_q[9:0];
            end
        end
    end

endmodule
