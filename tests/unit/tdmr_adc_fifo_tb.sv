// Testbench of the ADC sample FIFO: resets of either domain in mid-traffic
`timescale 1ns / 1ps

module tdmr_adc_fifo_tb;

    // Clocks
    // The ADC clock starts at a random phase, and +ppm moves its period so
    // that the two clocks slide past each other faster.
    real clk_period = 9.708;
    real adc_period = 67.93;
    real ppm = 0.0;
    int  seed = 1;
    bit  fast_adc = 0;
    bit  scan_test = 0;

    logic       adc_clk = 1'b0;
    logic       clk = 1'b0;
    logic       adc_rst_n = 1'b0;
    logic       rst_n = 1'b0;
    logic       test_mode = 1'b0;
    logic [22:0] write_data = {3'd0, 20'd1};
    logic       read_valid;
    logic [19:0] read_data;

    tdmr_adc_fifo dut (
        .adc_clk   (adc_clk),
        .adc_rst_n (adc_rst_n),
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .write_data(write_data),
        .read_valid(read_valid),
        .read_data (read_data)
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
        void'($value$plusargs("ppm=%f", ppm));
        fast_adc = $test$plusargs("fast_adc");
        scan_test = $test$plusargs("test_mode");
        state = 32'(seed) * 32'd2654435761 + 32'd1;
        // A 40 ns ADC clock outruns the read half's one sample every six
        // cycles, so the FIFO stays full and drops words all the time. Such a
        // run has no latency or steady-flow check, but the zero samples must
        // still make up every gap between two real samples.
        if (fast_adc) begin
            adc_period = 40.0;
        end
        adc_period = adc_period * (1.0 + ppm * 1.0e-6);
        test_mode = scan_test;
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
    // Each ADC edge takes a new sequence number, which is also its sample.
    // The count is that number less the first one after the last core reset,
    // so it runs through adc_rst_n as the ADC domain's count does. The numbers
    // start at 1, because a real sample of 0 would look like one of the zero
    // samples that the read half puts in for lost samples.
    localparam int SAMPLES = 1 << 16;

    int  sequence_number = 1;
    int  count_origin = 1;
    real taken_at [SAMPLES];
    bit  taken_in_reset [SAMPLES];

    always @(posedge adc_clk) begin
        taken_at[sequence_number] = $realtime;
        taken_in_reset[sequence_number] = !adc_rst_n || !rst_n;
        #1;
        sequence_number = sequence_number + 1;
        if (!rst_n) begin
            count_origin = sequence_number;
        end
        write_data = {3'(sequence_number - count_origin), 20'(sequence_number)};
    end

    // Reset events
    real adc_reset_start = -1.0;
    real adc_reset_end = -1.0;
    real core_reset_start = -1.0;
    real core_reset_end = -1.0;
    int  boundary = 0;
    real boundary_from = 0.0;
    bit  contiguous = 0;
    int  zeros_since_reset = 0;
    bit  counting = 0;
    int  zeros = 0;

    task automatic adc_reset(input int periods);
        adc_rst_n = 1'b0;
        adc_reset_start = $realtime;
        boundary = sequence_number;
        boundary_from = $realtime + 3.0 * clk_period;
        contiguous = 0;
        zeros_since_reset = 0;
        repeat (periods) @(posedge adc_clk);
        #0.5;
        adc_rst_n = 1'b1;
        adc_reset_end = $realtime;
    endtask

    task automatic core_reset(input int periods);
        rst_n = 1'b0;
        core_reset_start = $realtime;
        boundary = sequence_number;
        boundary_from = $realtime;
        contiguous = 0;
        zeros_since_reset = 0;
        counting = 0;
        zeros = 0;
        repeat (periods) @(posedge clk);
        #0.5;
        rst_n = 1'b1;
        core_reset_end = $realtime;
    endtask

    // Output checks
    int  errors = 0;
    int  received = 0;
    int  real_received = 0;
    int  zero_samples = 0;
    int  gaps_counted = 0;
    int  last_value = -1;
    int  last_read_cycle = -100;
    int  cycle = 0;
    real last_output_time = 0.0;
    int  zeros_before_gap = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    function automatic bit in_reset_window(input real now, input real start, input real finish, input real grace);
        return start >= 0.0 && now > start + grace && (finish < start || now < finish);
    endfunction

    always @(posedge clk) begin
        if (read_valid) begin
            int  value;
            int  lost;
            int  expected_zeros;
            real latency;
            value = int'(read_data);
            received = received + 1;

            // The read half drops a held word when the ADC domain's reset
            // reaches it, so zero samples passed for that word before the gap
            // are counted apart from those passed after it.
            if (adc_reset_end > last_output_time) begin
                zeros_before_gap = zeros;
            end
            last_output_time = $realtime;
            if (cycle - last_read_cycle < 6) begin
                $error("outputs %0d cycles apart", cycle - last_read_cycle);
                errors = errors + 1;
            end
            last_read_cycle = cycle;

            // The read half sees an ADC reset two core cycles late
            if (in_reset_window($realtime, adc_reset_start, adc_reset_end, 3.0 * clk_period)
                || in_reset_window($realtime, core_reset_start, core_reset_end, 0.0)) begin
                $error("output %0d while a FIFO half is in reset", value);
                errors = errors + 1;
            end

            // Zero samples
            if ($isunknown(read_data)) begin
                $error("output %b is unknown", read_data);
                errors = errors + 1;
            end else if (value == 0) begin
                zero_samples = zero_samples + 1;
                zeros_since_reset = zeros_since_reset + 1;
                zeros = zeros + 1;
                if (!counting) begin
                    $error("zero sample before the first sample after a core reset");
                    errors = errors + 1;
                end
            end else begin
                real_received = real_received + 1;

                // Source of the sample
                if (value >= sequence_number + 1) begin
                    $error("output %0d was never written", value);
                    errors = errors + 1;
                end else if (taken_in_reset[value]) begin
                    $error("output %0d was taken while a reset was low", value);
                    errors = errors + 1;
                end else begin
                    // Its write pointer needs two core edges to cross, and a
                    // FIFO that keeps up holds a word for a few cycles only,
                    // plus six for each zero sample since the last reset.
                    latency = $realtime - taken_at[value];
                    if (latency < 2.5 * clk_period) begin
                        $error("output %0d read %.1f ns after it was taken", value, latency);
                        errors = errors + 1;
                    end
                    if (!fast_adc && latency > (12.0 + 6.0 * zeros_since_reset) * clk_period) begin
                        $error("output %0d waited %.1f ns in the FIFO", value, latency);
                        errors = errors + 1;
                    end
                end

                // Order
                if (value <= last_value) begin
                    $error("output %0d repeats or goes back after %0d", value, last_value);
                    errors = errors + 1;
                end
                if (value <= boundary && $realtime > boundary_from) begin
                    $error("output %0d is older than the last reset (%0d)", value, boundary);
                    errors = errors + 1;
                end
                if (contiguous && !fast_adc && value != last_value + 1) begin
                    $error("output %0d after %0d: samples lost in steady flow, %0d zero samples since the last reset",
                           value, last_value, zeros_since_reset);
                    errors = errors + 1;
                end

                // Count of zero samples
                // Outputs since the last real sample, zeros included, must
                // equal the ADC edges since it, modulo eight.
                lost = value - last_value - 1;
                expected_zeros = zeros_before_gap + ((lost - zeros_before_gap) & 7);
                if (counting && zeros != expected_zeros) begin
                    $error("output %0d after %0d: %0d zero samples for %0d lost, expected %0d",
                           value, last_value, zeros, lost, expected_zeros);
                    errors = errors + 1;
                end
                if (counting && lost > 0) begin
                    gaps_counted = gaps_counted + 1;
                end

                counting = 1;
                zeros = 0;
                zeros_before_gap = 0;
                last_value = value;
                if (adc_rst_n && rst_n) begin
                    contiguous = 1;
                end
            end
        end
    end

    // Flow after a reset
    task automatic expect_flow(input string what);
        real start;
        real first;
        int  earlier;
        int  earlier_zeros;
        start = $realtime;
        earlier = received;
        earlier_zeros = zero_samples;
        first = -1.0;
        repeat (200) begin
            @(posedge adc_clk);
            if (first < 0.0 && received > earlier) begin
                first = last_output_time;
            end
        end
        if (received - earlier < (fast_adc ? 100 : 150)) begin
            $error("%s: only %0d samples in 200 ADC periods", what, received - earlier);
            errors = errors + 1;
        end
        $display("%s: %0d samples in 200 ADC periods, %0d of them zero, the first %.1f ns after the release",
                 what, received - earlier, zero_samples - earlier_zeros, first - start);
    endtask

    task automatic random_wait();
        #((random() % 10000) * adc_period / 1000.0 + 3.0);
    endtask

    // Scenario
    initial begin
        #1;
        fork
            adc_reset(4);
            core_reset(30);
        join
        expect_flow("start");

        // In test mode the tester holds both resets together
        if (!scan_test) begin
            random_wait();
            adc_reset(4 + random() % 4);
            expect_flow("ADC reset alone");

            random_wait();
            core_reset(28 + random() % 40);
            expect_flow("core reset alone");

            random_wait();
            adc_reset(4);
            expect_flow("ADC reset alone, shortest");

            // Gaps of eight lengths in a row
            for (int periods = 4; periods < 12; periods++) begin
                random_wait();
                adc_reset(periods);
                expect_flow($sformatf("ADC reset alone, %0d periods", periods));
            end

            random_wait();
            core_reset(28);
            expect_flow("core reset alone, shortest");
        end

        random_wait();
        fork
            adc_reset(5 + random() % 3);
            begin
                if (!scan_test) begin
                    #((random() % 200) * 1.0);
                end
                core_reset(30 + random() % 30);
            end
        join
        expect_flow("both resets");

        random_wait();
        fork
            core_reset(28);
            begin
                if (!scan_test) begin
                    #((random() % 300) * 1.0);
                end
                adc_reset(4);
            end
        join
        expect_flow("both resets, core first");

        // Every run but test mode must have counted zero samples across gaps
        $display("%0d samples received, %0d of them zero, %0d taken, %0d gaps counted",
                 received, zero_samples, sequence_number - 1, gaps_counted);
        if (!scan_test && (gaps_counted == 0 || zero_samples == 0)) begin
            $error("no zero samples were checked against a gap");
            errors = errors + 1;
        end
        if (errors == 0 && real_received > 500) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors, %0d samples", errors, real_received);
        end
        $finish;
    end

    initial begin
        #2_000_000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
