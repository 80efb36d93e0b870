// Testbench of the input stage: DC removal and I/Q correction against a model
`timescale 1ns / 1ps

module tdmr_input_tb;

    // Clocks and DUT
    real clk_period = 9.708;
    real adc_period = 67.93;
    int  seed = 1;

    logic       adc_clk = 1'b0;
    logic       clk = 1'b0;
    logic       adc_rst_n = 1'b0;
    logic       rst_n = 1'b0;
    logic       count_rst_n;
    logic [9:0] adc_i = 10'd0;
    logic [9:0] adc_q = 10'd0;
    logic [3:0] dc_shift = 4'd0;
    logic [9:0] iq_gain = 10'd0;
    logic [9:0] iq_phase = 10'd0;
    logic       sample_valid;
    logic [9:0] sample_i;
    logic [9:0] sample_q;

    // The core reset clears the ADC sample count, as at the top
    tdmr_reset_sync u_count_reset (
        .clk      (adc_clk),
        .rst_n_in (rst_n),
        .test_mode(1'b0),
        .rst_n_out(count_rst_n)
    );

    tdmr_input dut (
        .adc_clk     (adc_clk),
        .adc_rst_n   (adc_rst_n),
        .count_rst_n (count_rst_n),
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .adc_i       (adc_i),
        .adc_q       (adc_q),
        .dc_shift    (dc_shift),
        .iq_gain     (iq_gain),
        .iq_phase    (iq_phase),
        .sample_valid(sample_valid),
        .sample_i    (sample_i),
        .sample_q    (sample_q)
    );

    // Random numbers from one generator, so that +seed sets them all
    logic [31:0] state = 32'd1;

    function automatic int unsigned random();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    initial begin
        void'($value$plusargs("seed=%d", seed));
        state = 32'(seed) * 32'd2654435761 + 32'd1;
    end

    initial begin
        forever begin
            #(clk_period / 2.0) clk = ~clk;
        end
    end

    initial begin
        #0.5;
        #(1.0 + (random() % 1000) * adc_period / 1000.0);
        forever begin
            #(adc_period / 2.0) adc_clk = ~adc_clk;
        end
    end

    // Sample source
    // Each segment has its own DC offsets, amplitude and kind of signal, so
    // that the estimate moves and the saturations are reached.
    localparam int SAMPLES = 1 << 14;

    int presented_i [SAMPLES];
    int presented_q [SAMPLES];
    int presented = 0;
    int offset_i = 0;
    int offset_q = 0;
    int amplitude = 100;
    int kind = 0;

    function automatic int clamp(input int value, input int low, input int high);
        if (value > high) begin
            return high;
        end
        if (value < low) begin
            return low;
        end
        return value;
    endfunction

    function automatic int draw(input int offset);
        int value;
        case (kind)
            0: value = offset + int'(random() % (2 * amplitude + 1)) - amplitude;
            1: value = offset + ((presented % 16) < 8 ? amplitude : -amplitude);
            default: value = int'(random() % 1024) - 512;
        endcase
        return clamp(value, -512, 511);
    endfunction

    always @(posedge adc_clk) begin
        presented_i[presented] = $signed(adc_i);
        presented_q[presented] = $signed(adc_q);
        presented = presented + 1;
        #1;
        if (kind == 3) begin
            adc_i = 10'(1 + presented % 500);
            adc_q = 10'(presented / 500);
        end else begin
            adc_i = 10'(draw(offset_i));
            adc_q = 10'(draw(offset_q));
        end
    end

    // Model
    int dc_i = 0;
    int dc_q = 0;

    function automatic int saturate(input int value);
        return clamp(value, -512, 511);
    endfunction

    task automatic model(input int x_i, input int x_q, output int y_i, output int y_q);
        int level_i;
        int level_q;
        int gain_term;
        int phase_term;
        int shift;
        shift = int'(dc_shift);
        if (shift == 0) begin
            dc_i = 0;
            dc_q = 0;
        end
        level_i = saturate(x_i - (dc_i >>> 8));
        level_q = saturate(x_q - (dc_q >>> 8));
        if (shift != 0) begin
            dc_i = dc_i + (((x_i <<< 8) - dc_i) >>> shift);
            dc_q = dc_q + (((x_q <<< 8) - dc_q) >>> shift);
        end
        gain_term = (level_q * $signed(iq_gain)) >>> 10;
        phase_term = (level_i * $signed(iq_phase)) >>> 10;
        y_i = level_i;
        y_q = saturate(level_q + gain_term - phase_term);
    endtask

    // Output checks
    // The first outputs, with the stage at identity, find which presented
    // sample the output stream starts at.
    int  errors = 0;
    int  outputs = 0;
    int  start = -1;
    int  cycle = 0;
    int  last_cycle = -100;
    int  saturated = 0;
    bit  gap_open = 0;
    int  gaps_checked = 0;
    int  last_index = -1;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (sample_valid) begin
            int expected_i;
            int expected_q;
            int index;
            int found;
            if (cycle - last_cycle < 6) begin
                $error("samples %0d cycles apart", cycle - last_cycle);
                errors = errors + 1;
            end
            last_cycle = cycle;

            // First sample after an ADC reset alone
            // The FIFO drops words after the gap until a whole number of
            // symbols is lost, so this sample must come one ADC edge after a
            // multiple of eight from the last one before the gap.
            if (gap_open) begin
                found = -1;
                for (int n = presented - 1; n > last_index && found < 0; n--) begin
                    if (presented_i[n] == $signed(sample_i) && presented_q[n] == $signed(sample_q)) begin
                        found = n;
                    end
                end
                if (found < 0) begin
                    $error("output %0d %0d after the gap was never presented", $signed(sample_i), $signed(sample_q));
                    errors = errors + 1;
                end else begin
                    if ((found - last_index) % 8 != 1) begin
                        $error("sample %0d after %0d: %0d ADC edges across the gap, not one more than a multiple of eight",
                               found, last_index, found - last_index);
                        errors = errors + 1;
                    end
                    start = found - outputs;
                end
                gap_open = 0;
                gaps_checked = gaps_checked + 1;
            end

            if (start < 0) begin
                for (int n = presented - 1; n >= 0 && start < 0; n--) begin
                    if (presented_i[n] == $signed(sample_i) && presented_q[n] == $signed(sample_q)) begin
                        start = n;
                    end
                end
                if (start < 0) begin
                    $error("first output %0d %0d was never presented", $signed(sample_i), $signed(sample_q));
                    errors = errors + 1;
                    start = 0;
                end
            end
            index = start + outputs;
            model(presented_i[index], presented_q[index], expected_i, expected_q);
            if (expected_q == 511 || expected_q == -512) begin
                saturated = saturated + 1;
            end
            if ($signed(sample_i) != expected_i || $signed(sample_q) != expected_q) begin
                $error("sample %0d (shift %0d, gain %0d, phase %0d): %0d %0d, expected %0d %0d",
                       index, dc_shift, $signed(iq_gain), $signed(iq_phase),
                       $signed(sample_i), $signed(sample_q), expected_i, expected_q);
                errors = errors + 1;
            end
            last_index = index;
            outputs = outputs + 1;
        end
    end

    // Settings change right after an output, while the pipeline is empty
    task automatic settings(input int shift, input int gain, input int phase);
        @(posedge clk iff sample_valid);
        #1;
        dc_shift = 4'(shift);
        iq_gain = 10'(gain);
        iq_phase = 10'(phase);
    endtask

    task automatic segment(input int length);
        int target;
        target = outputs + length;
        wait (outputs >= target);
    endtask

    function automatic int extreme(input int low, input int high);
        case (random() % 4)
            0: return low;
            1: return high;
            default: return low + int'(random() % (high - low + 1));
        endcase
    endfunction

    // Scenario
    initial begin
        #1;
        repeat (5) @(posedge adc_clk);
        #1;
        adc_rst_n = 1'b1;
        repeat (30) @(posedge clk);
        #1;
        rst_n = 1'b1;

        segment(40);
        for (int n = 0; n < 24; n++) begin
            offset_i = int'(random() % 301) - 150;
            offset_q = int'(random() % 301) - 150;
            amplitude = 20 + int'(random() % 400);
            kind = int'(random() % 3);
            settings(extreme(1, 15), extreme(-512, 511), extreme(-512, 511));
            segment(150);
        end
        settings(0, 0, 0);
        segment(40);

        // ADC resets alone, at identity and with a ramp that tells the
        // samples apart
        kind = 3;
        segment(20);
        for (int periods = 4; periods < 12; periods++) begin
            #((random() % 1000) * adc_period / 100.0);
            adc_rst_n = 1'b0;
            repeat (periods) @(posedge adc_clk);
            #1;
            adc_rst_n = 1'b1;
            gap_open = 1;
            segment(40);
        end

        if (errors == 0 && outputs > 3000 && saturated > 0 && gaps_checked == 8) begin
            $display("%0d samples checked, %0d with Q saturated, %0d gaps", outputs, saturated, gaps_checked);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors, %0d samples, %0d saturated, %0d gaps", errors, outputs, saturated, gaps_checked);
        end
        $finish;
    end

    initial begin
        #5_000_000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
