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
    logic [19:0] write_data = 20'd0;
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
    // Each ADC edge takes a new sequence number. The bench notes the time of
    // the edge and whether a reset was low there.
    localparam int SAMPLES = 1 << 16;

    int  sequence_number = 0;
    real taken_at [SAMPLES];
    bit  taken_in_reset [SAMPLES];

    always @(posedge adc_clk) begin
        taken_at[sequence_number] = $realtime;
        taken_in_reset[sequence_number] = !adc_rst_n || !rst_n;
        #1;
        sequence_number = sequence_number + 1;
        write_data = 20'(sequence_number);
    end

    // Reset events
    real adc_reset_start = -1.0;
    real adc_reset_end = -1.0;
    real core_reset_start = -1.0;
    real core_reset_end = -1.0;
    int  boundary = 0;
    real boundary_from = 0.0;
    bit  contiguous = 0;

    task automatic adc_reset(input int periods);
        adc_rst_n = 1'b0;
        adc_reset_start = $realtime;
        boundary = sequence_number;
        boundary_from = $realtime + 3.0 * clk_period;
        contiguous = 0;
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
        repeat (periods) @(posedge clk);
        #0.5;
        rst_n = 1'b1;
        core_reset_end = $realtime;
    endtask

    // Output checks
    int  errors = 0;
    int  received = 0;
    int  last_value = -1;
    int  last_read_cycle = -100;
    int  cycle = 0;
    real last_output_time = 0.0;

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    function automatic bit in_reset_window(input real now, input real start, input real finish, input real grace);
        return start >= 0.0 && now > start + grace && (finish < start || now < finish);
    endfunction

    always @(posedge clk) begin
        if (read_valid) begin
            int  value;
            real latency;
            value = int'(read_data);
            received = received + 1;
            last_output_time = $realtime;
            if (cycle - last_read_cycle < 6) begin
                $error("outputs %0d cycles apart", cycle - last_read_cycle);
                errors = errors + 1;
            end
            last_read_cycle = cycle;
            if (value >= sequence_number + 1 || value < 0) begin
                $error("output %0d was never written", value);
                errors = errors + 1;
            end else if (taken_in_reset[value]) begin
                $error("output %0d was taken while a reset was low", value);
                errors = errors + 1;
            end else begin
                // Its write pointer needs two core edges to cross, and a
                // FIFO that keeps up holds a word for a few cycles only.
                latency = $realtime - taken_at[value];
                if (latency < 2.5 * clk_period) begin
                    $error("output %0d read %.1f ns after it was taken", value, latency);
                    errors = errors + 1;
                end
                if (!fast_adc && latency > 12.0 * clk_period) begin
                    $error("output %0d waited %.1f ns in the FIFO", value, latency);
                    errors = errors + 1;
                end
            end
            if (value <= last_value) begin
                $error("output %0d repeats or goes back after %0d", value, last_value);
                errors = errors + 1;
            end
            if (value <= boundary && $realtime > boundary_from) begin
                $error("output %0d is older than the last reset (%0d)", value, boundary);
                errors = errors + 1;
            end
            if (contiguous && !fast_adc && value != last_value + 1) begin
                $error("output %0d after %0d: samples lost in steady flow", value, last_value);
                errors = errors + 1;
            end
            // The read half sees an ADC reset two core cycles late
            if (in_reset_window($realtime, adc_reset_start, adc_reset_end, 3.0 * clk_period)
                || in_reset_window($realtime, core_reset_start, core_reset_end, 0.0)) begin
                $error("output %0d while a FIFO half is in reset", value);
                errors = errors + 1;
            end
            last_value = value;
            if (adc_rst_n && rst_n) begin
                contiguous = 1;
            end
        end
    end

    // Flow after a reset
    task automatic expect_flow(input string what);
        real start;
        real first;
        int  earlier;
        start = $realtime;
        earlier = received;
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
        $display("%s: %0d samples in 200 ADC periods, the first %.1f ns after the release",
                 what, received - earlier, first - start);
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

        if (errors == 0 && received > 500) begin
            $display("%0d samples received, %0d taken", received, sequence_number);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors, %0d samples", errors, received);
        end
        $finish;
    end

    initial begin
        #2_000_000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
