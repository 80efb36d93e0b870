// Testbench of input stage and timing loop on an RRC-shaped QPSK signal
`timescale 1ns / 1ps

module tdmr_timing_tb;

    // Settings
    real clk_period = 9.708;
    real adc_period = 67.93;
    int  seed = 1;
    int  symbols = 1500;
    real amplitude = 200.0;
    real ppm = 0.0;
    real phase = -1.0;
    real esn0_db = 99.0;
    int  dc_offset = 0;
    int  dc_shift_setting = 0;
    int  kp = 2;
    int  ki = 13;
    int  settle_limit = 300;
    real evm_limit = 0.05;
    bit  noisy = 0;

    // Random numbers from one generator, so that +seed sets them all
    logic [31:0] state = 32'd1;

    function automatic int unsigned random();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic real uniform();
        return (real'(random()) + 1.0) / 4294967297.0;
    endfunction

    function automatic real gaussian();
        return $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307179586 * uniform());
    endfunction

    // Clocks and DUT
    logic       adc_clk = 1'b0;
    logic       clk = 1'b0;
    logic       adc_rst_n = 1'b0;
    logic       rst_n = 1'b0;
    logic       count_rst_n;
    logic [9:0] adc_i = 10'd0;
    logic [9:0] adc_q = 10'd0;
    logic       sample_valid;
    logic [9:0] sample_i;
    logic [9:0] sample_q;
    logic       symbol_valid;
    logic [9:0] symbol_i;
    logic [9:0] symbol_q;

    // The core reset clears the ADC sample count, as at the top
    tdmr_reset_sync u_count_reset (
        .clk      (adc_clk),
        .rst_n_in (rst_n),
        .test_mode(1'b0),
        .rst_n_out(count_rst_n)
    );

    tdmr_input u_input (
        .adc_clk     (adc_clk),
        .adc_rst_n   (adc_rst_n),
        .count_rst_n (count_rst_n),
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .adc_i       (adc_i),
        .adc_q       (adc_q),
        .dc_shift    (4'(dc_shift_setting)),
        .iq_gain     (10'd0),
        .iq_phase    (10'd0),
        .sample_valid(sample_valid),
        .sample_i    (sample_i),
        .sample_q    (sample_q)
    );

    tdmr_timing u_timing (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .sample_valid(sample_valid),
        .sample_i    (sample_i),
        .sample_q    (sample_q),
        .timing_kp   (5'(kp)),
        .timing_ki   (5'(ki)),
        .symbol_valid(symbol_valid),
        .symbol_i    (symbol_i),
        .symbol_q    (symbol_q)
    );

    // Transmitted symbols and pulse
    localparam int MAX_SYMBOLS = 8192;
    localparam real BETA = 0.35;
    localparam real PI = 3.141592653589793;

    int sent_i [MAX_SYMBOLS];
    int sent_q [MAX_SYMBOLS];

    function automatic real rrc(input real t);
        real numerator;
        if (t < 1.0e-9 && t > -1.0e-9) begin
            return 1.0 - BETA + 4.0 * BETA / PI;
        end
        if ((t - 1.0 / (4.0 * BETA)) ** 2 < 1.0e-12 || (t + 1.0 / (4.0 * BETA)) ** 2 < 1.0e-12) begin
            return BETA / $sqrt(2.0) * ((1.0 + 2.0 / PI) * $sin(PI / (4.0 * BETA))
                                        + (1.0 - 2.0 / PI) * $cos(PI / (4.0 * BETA)));
        end
        numerator = $sin(PI * t * (1.0 - BETA)) + 4.0 * BETA * t * $cos(PI * t * (1.0 + BETA));
        return numerator / (PI * t * (1.0 - (4.0 * BETA * t) ** 2));
    endfunction

    // Noise
    // White noise of the density that the Es/N0 asks for, low-pass filtered
    // to a quarter of the sample rate so that it does not clip the ADC more
    // than a tuner's channel filter would allow.
    localparam int NOISE_TAPS = 49;

    real noise_taps [NOISE_TAPS];
    real white_i [NOISE_TAPS];
    real white_q [NOISE_TAPS];
    real noise_sigma = 0.0;

    task automatic design_noise_filter();
        real sum;
        real centre;
        real x;
        centre = (NOISE_TAPS - 1) / 2.0;
        sum = 0.0;
        for (int n = 0; n < NOISE_TAPS; n++) begin
            x = n - centre;
            noise_taps[n] = (x == 0.0) ? 0.22 : $sin(2.0 * PI * 0.11 * x) / (PI * x);
            noise_taps[n] = noise_taps[n] * (0.54 - 0.46 * $cos(2.0 * PI * n / (NOISE_TAPS - 1)));
            sum = sum + noise_taps[n];
        end
        for (int n = 0; n < NOISE_TAPS; n++) begin
            noise_taps[n] = noise_taps[n] / sum;
            white_i[n] = 0.0;
            white_q[n] = 0.0;
        end
    endtask

    // Sample source
    int  sample_index = 0;
    int  clipped = 0;

    function automatic int quantize(input real value);
        int level;
        level = int'(value);
        if (level > 511) begin
            clipped = clipped + 1;
            return 511;
        end
        if (level < -512) begin
            clipped = clipped + 1;
            return -512;
        end
        return level;
    endfunction

    always @(posedge adc_clk) begin
        real t;
        real x_i;
        real x_q;
        real pulse;
        int  first;
        #1;
        t = sample_index / (8.0 * (1.0 + ppm * 1.0e-6)) - phase;
        x_i = 0.0;
        x_q = 0.0;
        first = int'($floor(t)) - 6;
        for (int k = first; k <= first + 13; k++) begin
            if (k >= 0 && k < MAX_SYMBOLS) begin
                pulse = rrc(t - k);
                x_i = x_i + sent_i[k] * pulse;
                x_q = x_q + sent_q[k] * pulse;
            end
        end
        x_i = amplitude * x_i + dc_offset;
        x_q = amplitude * x_q + dc_offset;
        if (noisy) begin
            for (int n = NOISE_TAPS - 1; n > 0; n--) begin
                white_i[n] = white_i[n-1];
                white_q[n] = white_q[n-1];
            end
            white_i[0] = noise_sigma * gaussian();
            white_q[0] = noise_sigma * gaussian();
            for (int n = 0; n < NOISE_TAPS; n++) begin
                x_i = x_i + noise_taps[n] * white_i[n];
                x_q = x_q + noise_taps[n] * white_q[n];
            end
        end
        adc_i = 10'(quantize(x_i));
        adc_q = 10'(quantize(x_q));
        sample_index = sample_index + 1;
    end

    // Symbol capture and rate checks
    localparam int MAX_OUTPUTS = 8192;

    int  received_i [MAX_OUTPUTS];
    int  received_q [MAX_OUTPUTS];
    int  received = 0;
    int  cycle = 0;
    int  last_sample_cycle = -100;
    int  last_symbol_cycle = -100;
    int  errors = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (sample_valid) begin
            if (cycle - last_sample_cycle < 6) begin
                $error("samples %0d cycles apart", cycle - last_sample_cycle);
                errors = errors + 1;
            end
            last_sample_cycle = cycle;
        end
        if (symbol_valid) begin
            if (cycle - last_symbol_cycle < 42) begin
                $error("symbols %0d cycles apart", cycle - last_symbol_cycle);
                errors = errors + 1;
            end
            last_symbol_cycle = cycle;
            if (received < MAX_OUTPUTS) begin
                received_i[received] = $signed(symbol_i);
                received_q[received] = $signed(symbol_q);
            end
            received = received + 1;
        end
    end

    // Reference model of the timing loop
    // The same arithmetic as the RTL, one sample at a time. Its correction
    // takes effect at once, which matches the RTL because the loop filter
    // is done before the next on-time request.
    localparam int POINTS = 384;

    int coefficient [POINTS];
    int model_line_i [48];
    int model_line_q [48];
    int model_position = 65536;
    bit model_on_time = 1'b1;
    int model_correction = 0;
    int model_held = 0;
    int model_integral = 0;
    int model_previous_i = 0;
    int model_previous_q = 0;
    int model_middle_i = 0;
    int model_middle_q = 0;
    int expected_i [MAX_OUTPUTS];
    int expected_q [MAX_OUTPUTS];
    int expected = 0;
    int compared = 0;
    int mismatches = 0;

    task automatic design_coefficients();
        for (int m = 0; m < POINTS; m++) begin
            coefficient[m] = int'(320.0 * rrc((m - 191.5) / 64.0));
        end
        for (int j = 0; j < 48; j++) begin
            model_line_i[j] = 0;
            model_line_q[j] = 0;
        end
    endtask

    function automatic int rounded_shift(input int value, input int shift);
        if (shift == 0) begin
            return value;
        end
        return (value >>> shift) + ((value >>> (shift - 1)) & 1);
    endfunction

    function automatic int saturate_16(input int value);
        if (value > 32767) begin
            return 32767;
        end
        if (value < -32768) begin
            return -32768;
        end
        return value;
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            model_position = 65536;
            model_on_time = 1'b1;
        end else if (sample_valid) begin
            for (int j = 47; j > 0; j--) begin
                model_line_i[j] = model_line_i[j-1];
                model_line_q[j] = model_line_q[j-1];
            end
            model_line_i[0] = $signed(sample_i);
            model_line_q[0] = $signed(sample_q);
            if ((model_position >> 16) == 1) begin
                int phase_index;
                int sum_i;
                int sum_q;
                int step_correction;
                int detector;
                phase_index = (model_position >> 13) & 7;
                sum_i = 2048;
                sum_q = 2048;
                for (int j = 0; j < 48; j++) begin
                    sum_i = sum_i + coefficient[8 * j + phase_index] * model_line_i[j];
                    sum_q = sum_q + coefficient[8 * j + phase_index] * model_line_q[j];
                end
                sum_i = sum_i >>> 12;
                sum_q = sum_q >>> 12;
                step_correction = model_on_time ? model_correction : model_held;
                model_held = step_correction;
                model_position = model_position + 3 * 65536 + step_correction;
                if (model_on_time) begin
                    if (expected < MAX_OUTPUTS) begin
                        expected_i[expected] = sum_i;
                        expected_q[expected] = sum_q;
                    end
                    expected = expected + 1;
                    detector = model_middle_i * (model_previous_i - sum_i)
                             + model_middle_q * (model_previous_q - sum_q);
                    model_previous_i = sum_i;
                    model_previous_q = sum_q;
                    model_integral = saturate_16(model_integral + rounded_shift(detector, ki));
                    model_correction = saturate_16(rounded_shift(detector, kp) + model_integral);
                end else begin
                    model_middle_i = sum_i;
                    model_middle_q = sum_q;
                end
                model_on_time = !model_on_time;
            end else begin
                model_position = model_position - 65536;
            end
        end
    end

    always @(posedge clk) begin
        if (symbol_valid && compared < MAX_OUTPUTS) begin
            if (compared >= expected || expected_i[compared] != $signed(symbol_i)
                || expected_q[compared] != $signed(symbol_q)) begin
                if (mismatches < 5) begin
                    $display("symbol %0d is %0d %0d, the model gives %0d %0d", compared,
                             $signed(symbol_i), $signed(symbol_q), expected_i[compared], expected_q[compared]);
                end
                mismatches = mismatches + 1;
            end
            compared = compared + 1;
        end
    end

    function automatic real magnitude(input real value);
        return (value < 0.0) ? -value : value;
    endfunction

    function automatic int sent(input int index, input bit quadrature);
        if (index < 0 || index >= MAX_SYMBOLS) begin
            return 0;
        end
        return quadrature ? sent_q[index] : sent_i[index];
    endfunction

    // Analysis
    // The output stream is aligned with the sent symbols by correlation. A
    // slip shows as a window whose best alignment differs from the whole run's.
    function automatic real correlation(input int from, input int to, input int delay);
        real sum;
        sum = 0.0;
        for (int m = from; m < to; m++) begin
            if (m + delay >= 0 && m + delay < symbols) begin
                sum = sum + received_i[m] * sent_i[m + delay] + received_q[m] * sent_q[m + delay];
            end
        end
        return sum;
    endfunction

    function automatic int best_delay(input int from, input int to, input int low, input int high);
        int  best;
        real best_value;
        real value;
        best = low;
        best_value = -1.0e30;
        for (int d = low; d <= high; d++) begin
            value = correlation(from, to, d);
            if (value > best_value) begin
                best_value = value;
                best = d;
            end
        end
        return best;
    endfunction

    task automatic analyse();
        int  total;
        int  tail;
        int  delay;
        int  settle;
        int  slips;
        real level;
        real spread;
        real error_power;
        real e_i;
        real e_q;
        real evm;
        total = (received < MAX_OUTPUTS) ? received : MAX_OUTPUTS;
        tail = total / 2;

        // Level and spread over the second half
        level = 0.0;
        for (int m = tail; m < total; m++) begin
            level = level + magnitude(received_i[m]) + magnitude(received_q[m]);
        end
        level = level / (2.0 * (total - tail));
        spread = 0.0;
        for (int m = tail; m < total; m++) begin
            spread = spread + (magnitude(received_i[m]) - level) ** 2 + (magnitude(received_q[m]) - level) ** 2;
        end
        spread = $sqrt(spread / (2.0 * (total - tail)));

        // Data-aided EVM over the second half
        delay = best_delay(tail, total, -400, 400);
        error_power = 0.0;
        for (int m = tail; m < total; m++) begin
            e_i = received_i[m] - level * sent(m + delay, 1'b0);
            e_q = received_q[m] - level * sent(m + delay, 1'b1);
            error_power = error_power + e_i * e_i + e_q * e_q;
        end
        evm = $sqrt(error_power / (2.0 * level * level * (total - tail)));

        // Settling: every window of 50 symbols from here on has an rms rail
        // error below 5% of the level
        settle = 0;
        for (int m = 0; m + 50 <= total; m++) begin
            real window;
            window = 0.0;
            for (int n = m; n < m + 50; n++) begin
                window = window + (magnitude(received_i[n]) - level) ** 2 + (magnitude(received_q[n]) - level) ** 2;
            end
            if ($sqrt(window / 100.0) > 0.05 * level) begin
                settle = m + 1;
            end
        end

        // Worst rail error in each window of 50 symbols, for +profile
        if ($test$plusargs("profile")) begin
            for (int from = 0; from + 50 <= total; from += 50) begin
                real worst;
                worst = 0.0;
                for (int m = from; m < from + 50; m++) begin
                    worst = (magnitude(magnitude(received_i[m]) - level) > worst) ? magnitude(magnitude(received_i[m]) - level) : worst;
                    worst = (magnitude(magnitude(received_q[m]) - level) > worst) ? magnitude(magnitude(received_q[m]) - level) : worst;
                end
                $display("symbols %4d to %4d: worst rail error %5.1f LSB", from, from + 49, worst);
            end
        end

        // Slips in windows of 100 symbols after the first quarter
        slips = 0;
        for (int from = total / 4; from + 100 <= total; from += 100) begin
            if (best_delay(from, from + 100, delay - 2, delay + 2) != delay) begin
                slips = slips + 1;
            end
        end

        if (mismatches != 0) begin
            $error("%0d symbols differ from the model", mismatches);
            errors = errors + 1;
        end

        $display("timing phase %.3f symbols, %.0f ppm, Es/N0 %s, gains %0d and %0d",
                 phase, ppm, noisy ? $sformatf("%.1f dB", esn0_db) : "clean", kp, ki);
        $display("%0d symbols, level %.1f LSB, spread of |I| and |Q| %.2f LSB, EVM %.2f%%",
                 total, level, spread, 100.0 * evm);
        if (noisy) begin
            $display("%0d windows with another alignment, %0d ADC samples clipped", slips, clipped);
        end else begin
            $display("settled after %0d symbols, %0d windows with another alignment, %0d ADC samples clipped",
                     settle, slips, clipped);
            $display("FIGURE settle_symbols %0d", settle);
        end

        // The filter's gain is 0.625, so 200 LSB give 125 LSB
        if (magnitude(level - 0.625 * amplitude) > 0.05 * 0.625 * amplitude) begin
            $error("level %.1f LSB, expected %.1f", level, 0.625 * amplitude);
            errors = errors + 1;
        end
        if (evm > evm_limit) begin
            $error("EVM %.2f%% above %.2f%%", 100.0 * evm, 100.0 * evm_limit);
            errors = errors + 1;
        end
        if (slips != 0) begin
            $error("%0d windows slipped", slips);
            errors = errors + 1;
        end
        if (!noisy && settle > settle_limit) begin
            $error("settled after %0d symbols, limit %0d", settle, settle_limit);
            errors = errors + 1;
        end
    endtask

    // Scenario
    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("symbols=%d", symbols));
        void'($value$plusargs("amplitude=%f", amplitude));
        void'($value$plusargs("ppm=%f", ppm));
        void'($value$plusargs("phase=%f", phase));
        void'($value$plusargs("dc=%d", dc_offset));
        void'($value$plusargs("dc_shift=%d", dc_shift_setting));
        void'($value$plusargs("kp=%d", kp));
        void'($value$plusargs("ki=%d", ki));
        void'($value$plusargs("settle_limit=%d", settle_limit));
        void'($value$plusargs("evm_limit=%f", evm_limit));
        noisy = $value$plusargs("esn0=%f", esn0_db);
        state = 32'(seed) * 32'd2654435761 + 32'd1;
        if (phase < 0.0) begin
            phase = uniform();
        end
        for (int k = 0; k < MAX_SYMBOLS; k++) begin
            sent_i[k] = (random() & 1) ? 1 : -1;
            sent_q[k] = (random() & 1) ? 1 : -1;
        end
        design_noise_filter();
        design_coefficients();
        noise_sigma = amplitude * $sqrt(8.0 * (1.0 + ppm * 1.0e-6) / (10.0 ** (esn0_db / 10.0)));

        fork
            begin
                #(1.0 + (random() % 1000) * adc_period / 1000.0);
                forever begin
                    #(adc_period / 2.0) adc_clk = ~adc_clk;
                end
            end
            forever begin
                #(clk_period / 2.0) clk = ~clk;
            end
            begin
                repeat (5) @(posedge adc_clk);
                #1;
                adc_rst_n = 1'b1;
                repeat (30) @(posedge clk);
                #1;
                rst_n = 1'b1;
                wait (received >= symbols - 20);
                analyse();
                if (errors == 0) begin
                    $display("BENCH PASS");
                end else begin
                    $display("BENCH FAIL: %0d errors", errors);
                end
                $finish;
            end
            begin
                #(symbols * 8.0 * adc_period * 1.2 + 100000.0);
                $display("BENCH FAIL: watchdog, %0d symbols", received);
                $finish;
            end
        join
    end

endmodule
