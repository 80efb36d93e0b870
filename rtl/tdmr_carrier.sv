// Carrier recovery loop and lock detector.
// Each symbol is derotated by the NCO phasor, and its decision-directed phase
// error goes through the PI loop filter and the NCO back to the phasor in six
// registered stages, so the next symbol already sees the correction. While the
// loop is open the NCO is held at zero, and a seed loads the search result.
// The filter uses the acquisition gains until the lock detector reports lock,
// and the narrower tracking gains while it does.
module tdmr_carrier (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        symbol_valid,
    input  logic [9:0]  symbol_i,
    input  logic [9:0]  symbol_q,
    input  logic [4:0]  carrier_kp,
    input  logic [4:0]  carrier_ki,
    input  logic [4:0]  track_kp,
    input  logic [4:0]  track_ki,
    input  logic [5:0]  lock_on,
    input  logic [5:0]  lock_off,
    input  logic [3:0]  lock_window,
    input  logic        loop_closed,
    input  logic        seed,
    input  logic [19:0] seed_frequency,
    output logic        carrier_valid,
    output logic [9:0]  carrier_i,
    output logic [9:0]  carrier_q,
    output logic [19:0] carrier_frequency,
    output logic        locked,
    output logic        lock_event
);

    logic               valid1;
    logic               valid2;
    logic               valid3;
    logic               valid4;
    logic               valid5;
    logic signed [10:0] derotated_i;
    logic signed [10:0] derotated_q;
    logic signed [11:0] error;
    logic signed [23:0] integral;
    logic signed [19:0] frequency;
    logic        [19:0] phase;
    logic signed [9:0]  table_cos;
    logic signed [9:0]  table_sin;
    logic signed [9:0]  phasor_cos;
    logic signed [9:0]  phasor_sin;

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
    logic derotator_enable;
    logic error_enable;
    logic filter_enable;
    logic nco_enable;
    logic table_enable;
    logic phasor_enable;
    logic window_enable;
    logic derotator_clock;
    logic error_clock;
    logic filter_clock;
    logic nco_clock;
    logic table_clock;
    logic phasor_clock;
    logic window_clock;

    // Stage 1: derotator
    logic signed [20:0] product_sum_i;
    logic signed [20:0] product_sum_q;

    assign product_sum_i = $signed(symbol_i) * phasor_cos + $signed(symbol_q) * phasor_sin;
    assign product_sum_q = $signed(symbol_q) * phasor_cos - $signed(symbol_i) * phasor_sin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
        end else begin
            valid1 <= symbol_valid;
        end
    end

    // Derotated symbol: loads on each symbol.
    assign derotator_enable = symbol_valid;

    tdmr_clock_gate u_derotator_gate (
        .clk        (clk),
        .enable     (derotator_enable),
        .test_enable(scan_en),
        .gated_clk  (derotator_clock)
    );

    a_derotator_gate: assert property (@(posedge clk) disable iff (!rst_n) symbol_valid |-> derotator_enable)
        else $error("carrier: derotator loads with its gate closed");

    always_ff @(posedge derotator_clock) begin
        derotated_i <= product_sum_i[19:9];
        derotated_q <= product_sum_q[19:9];
    end

    // Stage 2: phase detector
    logic signed [11:0] decided_q;
    logic signed [11:0] decided_i;

    assign decided_q = derotated_i[10] ? -12'(derotated_q) : 12'(derotated_q);
    assign decided_i = derotated_q[10] ? -12'(derotated_i) : 12'(derotated_i);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
        end else begin
            valid2 <= valid1;
        end
    end

    // Error and its bound: load on a valid derotated symbol.
    assign error_enable = valid1;

    tdmr_clock_gate u_error_gate (
        .clk        (clk),
        .enable     (error_enable),
        .test_enable(scan_en),
        .gated_clk  (error_clock)
    );

    a_error_gate: assert property (@(posedge clk) disable iff (!rst_n) valid1 |-> error_enable)
        else $error("carrier: phase error loads with its gate closed");

    always_ff @(posedge error_clock) begin
        error <= decided_q - decided_i;
    end

    // Stage 3: loop filter
    // The integral keeps four fraction bits, so its gain is 2^(KI - 4) and the
    // tracking loop can be narrow enough not to slip at 4 dB. The gains in use
    // are registered apart from the loop, a cycle after the lock state changes.
    logic        [4:0]  gain_kp;
    logic        [4:0]  gain_ki;
    logic signed [23:0] integral_step;
    logic signed [23:0] proportional_step;
    logic signed [23:0] frequency_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_kp <= '0;
            gain_ki <= '0;
        end else begin
            gain_kp <= locked ? track_kp : carrier_kp;
            gain_ki <= locked ? track_ki : carrier_ki;
        end
    end

    assign integral_step = 24'(error) <<< gain_ki;
    assign proportional_step = 24'(error) <<< (6'(gain_kp) + 6'd4);
    assign frequency_sum = integral + integral_step + proportional_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid3 <= 1'b0;
        end else begin
            valid3 <= valid2;
        end
    end

    // Integral and frequency: load on a valid error, a seed, and clear each
    // cycle while the loop is open.
    assign filter_enable = seed | ~loop_closed | valid2 | ~rst_n;

    tdmr_clock_gate u_filter_gate (
        .clk        (clk),
        .enable     (filter_enable),
        .test_enable(scan_en),
        .gated_clk  (filter_clock)
    );

    a_filter_gate: assert property (@(posedge clk) disable iff (!rst_n) (seed || !loop_closed || valid2) |-> filter_enable)
        else $error("carrier: loop filter loads with its gate closed");

    always_ff @(posedge filter_clock or negedge rst_n) begin
        if (!rst_n) begin
            integral <= '0;
            frequency <= '0;
        end else begin
            if (seed) begin
                integral <= {$signed(seed_frequency), 4'b0000};
                frequency <= $signed(seed_frequency);
            end else if (!loop_closed) begin
                integral <= '0;
                frequency <= '0;
            end else begin
                integral <= integral + integral_step;
                frequency <= frequency_sum[23:4];
            end
        end
    end

    // Stage 4: NCO
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid4 <= 1'b0;
        end else begin
            valid4 <= valid3;
        end
    end

    // Phase: steps on a valid frequency and clears while the loop is open.
    assign nco_enable = ~loop_closed | valid3 | ~rst_n;

    tdmr_clock_gate u_nco_gate (
        .clk        (clk),
        .enable     (nco_enable),
        .test_enable(scan_en),
        .gated_clk  (nco_clock)
    );

    a_nco_gate: assert property (@(posedge clk) disable iff (!rst_n) (!loop_closed || valid3) |-> nco_enable)
        else $error("carrier: NCO loads with its gate closed");

    always_ff @(posedge nco_clock or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else begin
            if (!loop_closed) begin
                phase <= '0;
            end else begin
                phase <= phase + frequency;
            end
        end
    end

    // Stage 5: sine table
    logic [8:0] sine_magnitude;
    logic [8:0] cosine_magnitude;
    logic [9:0] sin_magnitude;
    logic [9:0] cos_magnitude;
    logic       sin_negative;
    logic       cos_negative;

    tdmr_sine_table u_table (
        .angle (phase[17:10]),
        .sine  (sine_magnitude),
        .cosine(cosine_magnitude)
    );

    assign sin_magnitude = {1'b0, phase[18] ? cosine_magnitude : sine_magnitude};
    assign cos_magnitude = {1'b0, phase[18] ? sine_magnitude : cosine_magnitude};
    assign sin_negative = phase[19];
    assign cos_negative = phase[19] ^ phase[18];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid5 <= 1'b0;
        end else begin
            valid5 <= valid4;
        end
    end

    // The open loop refreshes stages 5 and 6 every cycle, so the phasor settles
    // at zero phase within two cycles of the NCO being cleared.
    assign table_enable = valid4 | ~loop_closed | ~rst_n;

    tdmr_clock_gate u_table_gate (
        .clk        (clk),
        .enable     (table_enable),
        .test_enable(scan_en),
        .gated_clk  (table_clock)
    );

    a_table_gate: assert property (@(posedge clk) disable iff (!rst_n) (valid4 || !loop_closed) |-> table_enable)
        else $error("carrier: sine table output loads with its gate closed");

    always_ff @(posedge table_clock or negedge rst_n) begin
        if (!rst_n) begin
            table_cos <= 10'sd511;
            table_sin <= '0;
        end else begin
            table_cos <= cos_negative ? -$signed(cos_magnitude) : $signed(cos_magnitude);
            table_sin <= sin_negative ? -$signed(sin_magnitude) : $signed(sin_magnitude);
        end
    end

    // Stage 6: phasor beside the derotator
    assign phasor_enable = valid5 | ~loop_closed | ~rst_n;

    tdmr_clock_gate u_phasor_gate (
        .clk        (clk),
        .enable     (phasor_enable),
        .test_enable(scan_en),
        .gated_clk  (phasor_clock)
    );

    a_phasor_gate: assert property (@(posedge clk) disable iff (!rst_n) (valid5 || !loop_closed) |-> phasor_enable)
        else $error("carrier: phasor loads with its gate closed");

    always_ff @(posedge phasor_clock or negedge rst_n) begin
        if (!rst_n) begin
            phasor_cos <= 10'sd511;
            phasor_sin <= '0;
        end else begin
            phasor_cos <= table_cos;
            phasor_sin <= table_sin;
        end
    end

    // Derotated output
    function automatic logic [9:0] saturate10(input logic signed [10:0] value);
        if (value > 11'sd511) begin
            return 10'h1ff;
        end else if (value < -11'sd512) begin
            return 10'h200;
        end else begin
            return value[9:0];
        end
    endfunction

    assign carrier_valid = valid1;
    assign carrier_i = saturate10(derotated_i);
    assign carrier_q = saturate10(derotated_q);
    assign carrier_frequency = frequency;

    // Lock detector: error against a quarter of the rail sum
    logic        [10:0] magnitude_i;
    logic        [10:0] magnitude_q;
    logic        [11:0] rail_sum;
    logic        [9:0]  error_bound;
    logic        [11:0] error_magnitude;
    logic               hit;

    assign magnitude_i = derotated_i[10] ? 11'(-derotated_i) : 11'(derotated_i);
    assign magnitude_q = derotated_q[10] ? 11'(-derotated_q) : 11'(derotated_q);
    assign rail_sum = magnitude_i + magnitude_q;
    assign error_magnitude = error[11] ? 12'(-error) : 12'(error);

    always_ff @(posedge error_clock) begin
        error_bound <= rail_sum[11:2];
    end

    always_ff @(posedge clk) begin
        if (valid2) begin
            hit <= error_magnitude < 12'(error_bound);
        end
    end

    // Window of 2^lock_window symbols, limited to 6 to 10
    logic [2:0]  window_shift;
    logic [9:0]  window_last;
    logic [10:0] on_threshold;
    logic [10:0] off_threshold;
    logic [9:0]  window_count;
    logic [10:0] hit_count;
    logic [10:0] window_hits;

    always_comb begin
        if (lock_window < 4'd6) begin
            window_shift = 3'd0;
        end else if (lock_window > 4'd10) begin
            window_shift = 3'd4;
        end else begin
            window_shift = 3'(lock_window - 4'd6);
        end
    end

    assign window_last = 10'((11'd64 << window_shift) - 11'd1);
    assign on_threshold = 11'(lock_on) << window_shift;
    assign off_threshold = 11'(lock_off) << window_shift;
    assign window_hits = hit_count + 11'(hit);

    logic window_end;
    logic lock_found;

    assign window_end = window_count >= window_last;
    assign lock_found = !locked && window_hits >= on_threshold;

    // Lock event: a one-cycle pulse, so it stays on the free clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_event <= 1'b0;
        end else begin
            lock_event <= loop_closed && valid3 && window_end && lock_found;
        end
    end

    // Window counts and lock: step on each hit and clear while the loop is
    // open.
    assign window_enable = ~loop_closed | valid3 | ~rst_n;

    tdmr_clock_gate u_window_gate (
        .clk        (clk),
        .enable     (window_enable),
        .test_enable(scan_en),
        .gated_clk  (window_clock)
    );

    a_window_gate: assert property (@(posedge clk) disable iff (!rst_n) (!loop_closed || valid3) |-> window_enable)
        else $error("carrier: lock window loads with its gate closed");

    always_ff @(posedge window_clock or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= '0;
            hit_count <= '0;
            locked <= 1'b0;
        end else if (!loop_closed) begin
            window_count <= '0;
            hit_count <= '0;
            locked <= 1'b0;
        end else if (window_end) begin
            window_count <= '0;
            hit_count <= '0;
            if (lock_found) begin
                locked <= 1'b1;
            end else if (locked && window_hits < off_threshold) begin
                locked <= 1'b0;
            end
        end else begin
            window_count <= window_count + 10'd1;
            hit_count <= window_hits;
        end
    end

endmodule
