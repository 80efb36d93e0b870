// Carrier loop unit testbench, observing the ports of tdmr_carrier only

module carrier_tb;

    localparam real TWO_PI = 6.283185307179586;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        symbol_valid = 1'b0;
    logic [9:0]  symbol_i = '0;
    logic [9:0]  symbol_q = '0;
    logic [4:0]  carrier_kp = 5'd6;
    logic [4:0]  carrier_ki = 5'd1;
    logic [5:0]  lock_on = 6'd26;
    logic [5:0]  lock_off = 6'd22;
    logic [3:0]  lock_window = 4'd6;
    logic        loop_closed = 1'b0;
    logic        seed = 1'b0;
    logic [19:0] seed_frequency = '0;
    logic        carrier_valid;
    logic [9:0]  carrier_i;
    logic [9:0]  carrier_q;
    logic [19:0] carrier_frequency;
    logic        locked;
    logic        lock_event;

    real period_ns = 9.708;
    int  failures = 0;

    tdmr_carrier dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .symbol_valid     (symbol_valid),
        .symbol_i         (symbol_i),
        .symbol_q         (symbol_q),
        .carrier_kp       (carrier_kp),
        .carrier_ki       (carrier_ki),
        .track_kp         (carrier_kp),
        .track_ki         (carrier_ki),
        .lock_on          (lock_on),
        .lock_off         (lock_off),
        .lock_window      (lock_window),
        .loop_closed      (loop_closed),
        .seed             (seed),
        .seed_frequency   (seed_frequency),
        .carrier_valid    (carrier_valid),
        .carrier_i        (carrier_i),
        .carrier_q        (carrier_q),
        .carrier_frequency(carrier_frequency),
        .locked           (locked),
        .lock_event       (lock_event)
    );

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    initial begin
        #(period_ns * 2_000_000.0);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    // Output capture
    logic signed [9:0] last_i;
    logic signed [9:0] last_q;
    int                outputs_seen;
    int                lock_events;
    bit                unlock_seen;

    always @(negedge clk) begin
        if (rst_n && carrier_valid) begin
            last_i = carrier_i;
            last_q = carrier_q;
            outputs_seen++;
        end
        if (rst_n && lock_event) begin
            lock_events++;
        end
        if (rst_n && !locked) begin
            unlock_seen = 1'b1;
        end
    end

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            failures++;
            $display("FAIL: %s", message);
        end
    endtask

    task automatic restart();
        @(negedge clk);
        rst_n = 1'b0;
        symbol_valid = 1'b0;
        seed = 1'b0;
        loop_closed = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
    endtask

    task automatic send(input int i_value, input int q_value);
        symbol_i = 10'(i_value);
        symbol_q = 10'(q_value);
        symbol_valid = 1'b1;
        @(negedge clk);
        symbol_valid = 1'b0;
    endtask

    task automatic close_loop(input int frequency);
        seed_frequency = 20'(frequency);
        seed = 1'b1;
        loop_closed = 1'b1;
        @(negedge clk);
        seed = 1'b0;
    endtask

    // Gaussian noise
    function automatic real gaussian();
        real u1;
        real u2;
        u1 = (real'($urandom_range(32'hfffffffe)) + 1.0) / 4294967296.0;
        u2 = real'($urandom) / 4294967296.0;
        return $sqrt(-2.0 * $ln(u1)) * $cos(TWO_PI * u2);
    endfunction

    function automatic int clamp10(input real value);
        int rounded;
        rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
        if (rounded > 511) begin
            return 511;
        end
        if (rounded < -512) begin
            return -512;
        end
        return rounded;
    endfunction

    // Loop delay: the first symbol spacing at which the second symbol sees the
    // correction of the first
    int reference_i;
    int reference_q;
    int stale_i;
    int stale_q;
    int loop_delay;

    task automatic second_symbol_after(input int spacing, output int out_i, output int out_q);
        restart();
        close_loop(0);
        send(200, 0);
        repeat (spacing - 1) @(negedge clk);
        send(200, 0);
        repeat (8) @(negedge clk);
        out_i = int'(last_i);
        out_q = int'(last_q);
    endtask

    task automatic measure_loop_delay();
        int out_i;
        int out_q;
        carrier_kp = 5'd8;
        carrier_ki = 5'd3;
        second_symbol_after(42, reference_i, reference_q);
        second_symbol_after(1, stale_i, stale_q);
        check(reference_i != stale_i || reference_q != stale_q, "first symbol gives no visible correction");
        loop_delay = 0;
        for (int spacing = 1; spacing <= 12; spacing++) begin
            second_symbol_after(spacing, out_i, out_q);
            if (loop_delay == 0 && out_i == reference_i && out_q == reference_q) begin
                loop_delay = spacing;
            end
            if (loop_delay != 0) begin
                check(out_i == reference_i && out_q == reference_q, $sformatf("spacing %0d differs from the settled output", spacing));
            end else begin
                check(out_i == stale_i && out_q == stale_q, $sformatf("spacing %0d gives a partial correction", spacing));
            end
        end
        $display("loop delay %0d cycles (settled %0d %0d, stale %0d %0d)", loop_delay, reference_i, reference_q, stale_i, stale_q);
        check(loop_delay == 6, $sformatf("loop delay is %0d cycles, not 6", loop_delay));
    endtask

    // Open loop: the phasor stays at zero phase
    task automatic open_loop();
        int value_i;
        int value_q;
        restart();
        for (int n = 0; n < 200; n++) begin
            value_i = $urandom_range(1023) - 512;
            value_q = $urandom_range(1023) - 512;
            send(value_i, value_q);
            repeat (2) @(negedge clk);
            check(int'(last_i) == (value_i * 511) >>> 9 && int'(last_q) == (value_q * 511) >>> 9,
                  $sformatf("open loop output %0d %0d for %0d %0d", last_i, last_q, value_i, value_q));
            check(carrier_frequency == 20'd0, "open loop frequency not zero");
            repeat (40) @(negedge clk);
        end
    endtask

    // Closed loop on a QPSK stream with a frequency offset
    real offset_units;
    real start_phase;
    real noise_sigma;
    int  symbol_count;
    int  detector_hits;
    int  detector_symbols;
    real frequency_sum;

    task automatic run_stream(input int symbols, input bit signal_on);
        real angle;
        real tx_i;
        real tx_q;
        real rx_i;
        real rx_q;
        int  spacing;
        int  out_i;
        int  out_q;
        int  error;
        int  bound;
        for (int n = 0; n < symbols; n++) begin
            angle = start_phase + TWO_PI * offset_units * real'(symbol_count) / 1048576.0;
            tx_i = $urandom_range(1) == 1 ? 120.0 : -120.0;
            tx_q = $urandom_range(1) == 1 ? 120.0 : -120.0;
            if (!signal_on) begin
                tx_i = 0.0;
                tx_q = 0.0;
            end
            rx_i = tx_i * $cos(angle) - tx_q * $sin(angle) + noise_sigma * gaussian();
            rx_q = tx_i * $sin(angle) + tx_q * $cos(angle) + noise_sigma * gaussian();
            send(clamp10(rx_i), clamp10(rx_q));
            @(negedge clk);
            out_i = int'(last_i);
            out_q = int'(last_q);
            error = (out_i >= 0 ? out_q : -out_q) - (out_q >= 0 ? out_i : -out_i);
            bound = ((out_i >= 0 ? out_i : -out_i) + (out_q >= 0 ? out_q : -out_q)) >> 2;
            detector_symbols++;
            frequency_sum += real'(int'($signed(carrier_frequency)));
            if ((error >= 0 ? error : -error) < bound) begin
                detector_hits++;
            end
            symbol_count++;
            spacing = $urandom_range(70, 42);
            repeat (spacing - 2) @(negedge clk);
        end
    endtask

    task automatic tracking(input real offset, input real seed_error, input real sigma, input int window);
        real mean_frequency;
        restart();
        lock_window = 4'(window);
        offset_units = offset;
        start_phase = TWO_PI * real'($urandom_range(359)) / 360.0;
        noise_sigma = sigma;
        symbol_count = 0;
        lock_events = 0;
        close_loop($rtoi(offset + seed_error));
        run_stream(window > 6 ? 5000 : 1000, 1'b1);
        detector_symbols = 0;
        frequency_sum = 0.0;
        run_stream(1000, 1'b1);
        mean_frequency = frequency_sum / real'(detector_symbols);
        $display("offset %0.0f, seed error %0.0f, sigma %0.1f, gains %0d %0d: locked %0d, mean frequency %0.0f, lock events %0d",
                 offset, seed_error, sigma, carrier_kp, carrier_ki, locked, mean_frequency, lock_events);
        check(locked, "loop did not lock");
        check(sigma > 0.0 ? lock_events >= 1 : lock_events == 1, "wrong number of lock events");
        check(mean_frequency > offset - 2000.0 && mean_frequency < offset + 2000.0, "frequency did not settle near the offset");
    endtask

    // Detector hit rate, locked and unlocked
    task automatic hit_rates();
        real rate;
        restart();
        carrier_kp = 5'd5;
        carrier_ki = 5'd0;
        lock_on = 6'd24;
        lock_off = 6'd21;
        lock_window = 4'd10;
        offset_units = 2000.0;
        start_phase = 0.3;
        noise_sigma = 120.0 / $sqrt(2.5);
        symbol_count = 0;
        close_loop(2000);
        run_stream(1200, 1'b1);
        detector_hits = 0;
        detector_symbols = 0;
        run_stream(8000, 1'b1);
        rate = 100.0 * real'(detector_hits) / real'(detector_symbols);
        $display("locked at Es/N0 4 dB: %0d of %0d symbols inside the lock bound (%0.1f%%), locked %0d",
                 detector_hits, detector_symbols, rate, locked);
        check(rate > 35.0, "too few symbols inside the lock bound at 4 dB");

        restart();
        offset_units = 100000.0;
        noise_sigma = 0.0;
        close_loop(0);
        detector_hits = 0;
        detector_symbols = 0;
        run_stream(8000, 1'b1);
        rate = 100.0 * real'(detector_hits) / real'(detector_symbols);
        $display("unlocked, clean signal 0.1 turn off: %0d of %0d inside the lock bound (%0.1f%%), locked %0d",
                 detector_hits, detector_symbols, rate, locked);
        check(rate < 32.0, "too many symbols inside the lock bound while unlocked");
        check(!locked, "loop locked on a signal far outside its pull-in range");
    endtask

    // Loss of lock once the signal goes
    task automatic lock_loss();
        carrier_kp = 5'd6;
        carrier_ki = 5'd1;
        lock_on = 6'd26;
        lock_off = 6'd22;
        tracking(-3000.0, 800.0, 0.0, 6);
        noise_sigma = 150.0;
        unlock_seen = 1'b0;
        run_stream(2000, 1'b0);
        check(unlock_seen, "lock held on noise alone");
        loop_closed = 1'b0;
        @(negedge clk);
        check(!locked && carrier_frequency == 20'd0, "opening the loop did not clear lock and frequency");
    endtask

    initial begin
        string test;
        int    seed_value;
        if ($value$plusargs("seed=%d", seed_value)) begin
            void'($urandom(seed_value));
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "all";
        end
        if (test == "all" || test == "delay") begin
            measure_loop_delay();
        end
        if (test == "all" || test == "open") begin
            open_loop();
        end
        if (test == "all" || test == "track") begin
            carrier_kp = 5'd6;
            carrier_ki = 5'd1;
            tracking(4000.0, 1200.0, 0.0, 6);
            carrier_kp = 5'd5;
            carrier_ki = 5'd0;
            lock_on = 6'd24;
            lock_off = 6'd21;
            tracking(-2500.0, -2700.0, 120.0 / $sqrt(2.5), 10);
        end
        if (test == "all" || test == "rates") begin
            hit_rates();
        end
        if (test == "all" || test == "loss") begin
            lock_loss();
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $fatal(1, "BENCH FAIL: %0d checks failed", failures);
        end
        $finish;
    end

endmodule
