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
        // cycles, so the FIFO stays full and the write half drops words all the
        // time. Such a run has no latency or steady-flow check, but the samples
        // must still come in order, with a multiple of eight lost between any
        // two, each the first word written with the next count.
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
    // start at 1, so that a cleared word never passes for a sample.
    // The bench reads the write half's enable to know which words went in,
    // because the first word written after a gap depends on the FIFO's own
    // synchronizers.
    localparam int SAMPLES = 1 << 16;

    int  sequence_number = 1;
    int  count_origin = 1;
    real taken_at [SAMPLES];
    bit  taken_in_reset [SAMPLES];
    bit  written [SAMPLES];

    always @(posedge adc_clk) begin
        taken_at[sequence_number] = $realtime;
        taken_in_reset[sequence_number] = !adc_rst_n || !rst_n;
        written[sequence_number] = dut.write_enable === 1'b1;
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
    bit  counting = 0;
    bit  gap_open = 0;
    int  gap_drops = 0;

    task automatic adc_reset(input int periods);
        adc_rst_n = 1'b0;
        adc_reset_start = $realtime;
        boundary = sequence_number;
        boundary_from = $realtime + 3.0 * clk_period;
        contiguous = 0;
        gap_open = 1;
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
        counting = 0;
        gap_open = 0;
        repeat (periods) @(posedge clk);
        #0.5;
        rst_n = 1'b1;
        core_reset_end = $realtime;
    endtask

    // Output checks
    int  errors = 0;
    int  received = 0;
    int  losses_checked = 0;
    int  last_value = -1;
    int  last_read_cycle = -100;
    int  cycle = 0;
    real last_output_time = 0.0;
    bit  [7:0] gap_drops_seen = '0;

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    function automatic bit in_reset_window(input real now, input real start, input real finish, input real grace);
        return start >= 0.0 && now > start + grace && (finish < start || now < finish);
    endfunction

    // Samples that a read-half reset cleared in the cycle read_valid rose
    int  cleared = 0;
    bit  emitted = 0;

    always @(posedge clk) begin
        if (emitted && read_valid !== 1'b1 && rst_n) begin
            cleared = cleared + 1;
        end
        emitted = dut.emit === 1'b1;
    end

    // A word that was written while both resets were high
    function automatic bit available(input int number);
        return written[number] && !taken_in_reset[number];
    endfunction

    always @(posedge clk) begin
        if (read_valid) begin
            int  value;
            int  lost;
            int  floor;
            int  first;
            int  dropped;
            real latency;
            value = int'(read_data);
            received = received + 1;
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

            // Source of the sample
            if ($isunknown(read_data)) begin
                $error("output %b is unknown", read_data);
                errors = errors + 1;
            end else if (value < 1 || value >= sequence_number || !written[value]) begin
                $error("output %0d was never written", value);
                errors = errors + 1;
            end else if (taken_in_reset[value]) begin
                $error("output %0d was taken while a reset was low", value);
                errors = errors + 1;
            end else if (value <= last_value) begin
                $error("output %0d repeats or goes back after %0d", value, last_value);
                errors = errors + 1;
            end else begin
                if (value <= boundary && $realtime > boundary_from) begin
                    $error("output %0d is older than the last reset (%0d)", value, boundary);
                    errors = errors + 1;
                end
                if (contiguous && !fast_adc && value != last_value + 1) begin
                    $error("output %0d after %0d: samples lost in steady flow", value, last_value);
                    errors = errors + 1;
                end

                // Samples lost
                // Words still in the FIFO at a reset are lost with it, so the
                // search for the first word with the next count starts at the
                // reset. After a core reset the first word sets the count.
                lost = value - last_value - 1;
                if (counting && lost % 8 != 0) begin
                    $error("output %0d after %0d: %0d samples lost, not a multiple of eight",
                           value, last_value, lost);
                    errors = errors + 1;
                end
                floor = (value > boundary && boundary > last_value) ? boundary : last_value;
                first = floor + 1;
                dropped = 0;
                while (first < value && !(available(first) && (!counting || (first - last_value) % 8 == 1))) begin
                    dropped = dropped + int'(available(first));
                    first = first + 1;
                end
                if (first != value && counting) begin
                    $error("output %0d after %0d: word %0d, written earlier with the next count, was dropped",
                           value, last_value, first);
                    errors = errors + 1;
                end else if (first != value) begin
                    $error("output %0d after a core reset: word %0d was written first", value, first);
                    errors = errors + 1;
                end
                if (counting && lost > 0) begin
                    losses_checked = losses_checked + 1;
                end
                if (gap_open && value > boundary) begin
                    gap_open = 0;
                    gap_drops = dropped;
                    if (counting) begin
                        gap_drops_seen[dropped % 8] = 1'b1;
                    end
                end

                // Latency
                // The write pointer needs three core edges to cross and the
                // word one more in the holding register, so a sample leaves 5
                // to 6 cycles after its ADC edge. A dropped word holds the read
                // half for two cycles.
                latency = $realtime - taken_at[value];
                if (latency < 4.5 * clk_period) begin
                    $error("output %0d read %.1f ns after it was taken", value, latency);
                    errors = errors + 1;
                end
                if (!fast_adc && latency > (8.0 + 2.0 * dropped) * clk_period) begin
                    $error("output %0d waited %.1f ns in the FIFO", value, latency);
                    errors = errors + 1;
                end
            end

            if (!$isunknown(read_data) && value > last_value) begin
                counting = 1;
                last_value = value;
            end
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

    // ADC reset alone, whose first sample after must meet the count
    int  lone_gaps = 0;

    task automatic lone_gap(input int periods, input string what);
        adc_reset(periods);
        expect_flow(what);
        lone_gaps = lone_gaps + 1;
        if (gap_open || !counting) begin
            $error("%s: no sample after the gap was checked against the count", what);
            errors = errors + 1;
        end else begin
            $display("%s: words dropped after the gap: %0d", what, gap_drops);
        end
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
            lone_gap(4 + random() % 4, "ADC reset alone");

            random_wait();
            core_reset(28 + random() % 40);
            expect_flow("core reset alone");

            random_wait();
            lone_gap(4, "ADC reset alone, shortest");

            // Gaps of eight lengths in a row
            // Each starts just after an ADC edge, so that the same words are
            // lost at both ends and the words dropped after the gaps take
            // every value from 0 to 7.
            for (int periods = 4; periods < 12; periods++) begin
                random_wait();
                @(posedge adc_clk);
                #0.5;
                lone_gap(periods, $sformatf("ADC reset alone, %0d periods", periods));
            end

            // Gaps 0 to 7 core cycles after a sample
            // One of them resets the read half in the cycle that read_valid
            // rises, and that sample must not move the count.
            for (int delay = 0; delay < 8; delay++) begin
                random_wait();
                @(posedge clk iff read_valid);
                repeat (delay) @(posedge clk);
                #0.5;
                lone_gap(4, $sformatf("ADC reset alone, %0d cycles after a sample", delay));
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

        // Every run but test mode must have checked losses against the count
        $display("%0d samples received, %0d taken, %0d losses checked, %0d ADC gaps alone",
                 received, sequence_number - 1, losses_checked, lone_gaps);
        $display("samples cleared by a read-half reset as read_valid rose: %0d", cleared);
        $display("words dropped after the gaps: %b (bit n for n words)", gap_drops_seen);
        if (!scan_test && losses_checked == 0) begin
            $error("no lost samples were checked against the count");
            errors = errors + 1;
        end
        if (!scan_test && cleared == 0) begin
            $error("no read-half reset cleared a sample in the cycle read_valid rose");
            errors = errors + 1;
        end
        if (!scan_test && !fast_adc && gap_drops_seen != 8'hff) begin
            $error("the gaps did not need every number of dropped words from 0 to 7");
            errors = errors + 1;
        end
        if (errors == 0 && received > 500) begin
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
