// Carrier loop cycle slips, pull-in and lock share on noisy QPSK, observing the ports of tdmr_carrier

module carrier_slips_tb;

    localparam real    TWO_PI = 6.283185307179586;
    localparam longint TURN = 64'sd1048576;
    localparam longint QUARTER = 64'sd262144;
    localparam int     LOCK_TIMEOUT = 16384;
    localparam int     WINDOW = 1024;
    localparam int     LOCK_OFF = 21;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        symbol_valid = 1'b0;
    logic [9:0]  symbol_i = '0;
    logic [9:0]  symbol_q = '0;
    logic [4:0]  carrier_kp;
    logic [4:0]  carrier_ki;
    logic [4:0]  track_kp;
    logic [4:0]  track_ki;
    logic [5:0]  lock_on = 6'd24;
    logic [5:0]  lock_off = 6'(LOCK_OFF);
    logic [3:0]  lock_window = 4'd10;
    logic        loop_closed = 1'b0;
    logic        seed = 1'b0;
    logic [19:0] seed_frequency = '0;
    logic        carrier_valid;
    logic [9:0]  carrier_i;
    logic [9:0]  carrier_q;
    logic [19:0] carrier_frequency;
    logic        locked;
    logic        lock_event;

    tdmr_carrier dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .symbol_valid     (symbol_valid),
        .symbol_i         (symbol_i),
        .symbol_q         (symbol_q),
        .carrier_kp       (carrier_kp),
        .carrier_ki       (carrier_ki),
        .track_kp         (track_kp),
        .track_ki         (track_ki),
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

    always #5 clk = ~clk;

    // Run settings
    int  kp = 6;
    int  ki = 2;
    int  kp_track = 4;
    int  ki_track = 0;
    real es_n0_db = 4.0;
    real rail = 125.0;
    int  offset = 0;
    int  seed_error = 0;
    int  trials = 1;
    int  symbols = 100000;
    int  dwell = 64;
    int  target = 2458560;
    bit  verbose;
    real noise_sigma;

    // Gaussian noise, both values of each Box-Muller pair
    real spare_noise;
    bit  spare_ready;

    function automatic real gaussian();
        real u1;
        real u2;
        real radius;
        if (spare_ready) begin
            spare_ready = 1'b0;
            return spare_noise;
        end
        u1 = (real'($urandom_range(32'hfffffffe)) + 1.0) / 4294967296.0;
        u2 = real'($urandom) / 4294967296.0;
        radius = $sqrt(-2.0 * $ln(u1));
        spare_noise = radius * $sin(TWO_PI * u2);
        spare_ready = 1'b1;
        return radius * $cos(TWO_PI * u2);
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

    function automatic real wrap_angle(input real angle);
        while (angle > 0.5 * TWO_PI) begin
            angle -= TWO_PI;
        end
        while (angle <= -0.5 * TWO_PI) begin
            angle += TWO_PI;
        end
        return angle;
    endfunction

    // Poisson expectation at which P(count <= k) is the given probability, for the bounds
    function automatic real poisson_cdf(input int k, input real expectation);
        real log_term;
        real sum;
        log_term = -expectation;
        sum = $exp(log_term);
        for (int j = 1; j <= k; j++) begin
            log_term += $ln(expectation) - $ln(real'(j));
            sum += $exp(log_term);
        end
        return sum;
    endfunction

    function automatic real poisson_bound(input int k, input real probability);
        real low;
        real high;
        real middle;
        low = 0.0;
        high = real'(k) + 20.0 * $sqrt(real'(k)) + 20.0;
        repeat (60) begin
            middle = 0.5 * (low + high);
            if (poisson_cdf(k, middle) > probability) begin
                low = middle;
            end else begin
                high = middle;
            end
        end
        return middle;
    endfunction

    // Totals over all trials
    longint counted_symbols;
    int     slips;
    int     excursions;
    int     locked_trials;
    longint lock_time_sum;
    int     lock_time_min = LOCK_TIMEOUT;
    int     lock_time_max;
    int     windows;
    longint window_hit_sum;
    int     lowest_hits = WINDOW;
    int     windows_below_off;
    int     lock_losses;
    real    residual_sum;
    longint residual_count;

    task automatic run_trial(input int trial);
        longint start_phase;
        longint true_phase;
        longint nco_phase;
        longint phase_error;
        longint history[];
        longint history_sum;
        longint mean_error;
        longint held;
        longint nearest;
        int     fill;
        bit     outside;
        int     last;
        int     lock_symbol;
        int     trial_slips;
        int     window_hits;
        bit     was_locked;
        real    angle;
        real    tx_i;
        real    tx_q;
        real    out_angle;
        int     out_i;
        int     out_q;
        int     error;
        int     bound;

        // Reset and seed
        @(negedge clk);
        rst_n = 1'b0;
        loop_closed = 1'b0;
        seed = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        start_phase = longint'($urandom_range(32'(TURN - 1)));
        seed_frequency = 20'(offset + seed_error);
        seed = 1'b1;
        loop_closed = 1'b1;
        @(negedge clk);
        seed = 1'b0;

        history = new[dwell];
        history_sum = 0;
        fill = 0;
        outside = 1'b0;
        nco_phase = 0;
        last = LOCK_TIMEOUT - 1;
        lock_symbol = -1;
        trial_slips = 0;
        window_hits = 0;
        was_locked = 1'b0;

        for (int n = 0; n <= last; n++) begin

            // The NCO has advanced by the frequency that the previous symbol left
            if (n > 0) begin
                nco_phase += longint'($signed(carrier_frequency));
            end
            true_phase = start_phase + longint'(offset) * longint'(n);
            phase_error = true_phase - nco_phase;

            // Rotated symbol with noise
            angle = TWO_PI * real'(true_phase % TURN) / real'(TURN);
            tx_i = $urandom_range(1) == 1 ? rail : -rail;
            tx_q = $urandom_range(1) == 1 ? rail : -rail;
            symbol_i = 10'(clamp10(tx_i * $cos(angle) - tx_q * $sin(angle) + noise_sigma * gaussian()));
            symbol_q = 10'(clamp10(tx_i * $sin(angle) + tx_q * $cos(angle) + noise_sigma * gaussian()));
            symbol_valid = 1'b1;
            @(negedge clk);
            symbol_valid = 1'b0;
            out_i = int'($signed(carrier_i));
            out_q = int'($signed(carrier_q));

            // Output angle against the sent symbol, to check the phase bookkeeping
            out_angle = $atan2(real'(out_q) * tx_i - real'(out_i) * tx_q, real'(out_i) * tx_i + real'(out_q) * tx_q);
            residual_sum += wrap_angle(out_angle - TWO_PI * real'(phase_error) / real'(TURN));
            residual_count++;

            // Detector hits as the lock detector counts them
            error = (out_i >= 0 ? out_q : -out_q) - (out_q >= 0 ? out_i : -out_i);
            bound = ((out_i >= 0 ? out_i : -out_i) + (out_q >= 0 ? out_q : -out_q)) >> 2;
            if ((error >= 0 ? error : -error) < bound) begin
                window_hits++;
            end

            // Six cycles a symbol, the shortest spacing at which each symbol sees the previous correction
            repeat (5) @(negedge clk);

            if (locked && lock_symbol < 0) begin
                lock_symbol = n;
                last = n + symbols;
                locked_trials++;
                lock_time_sum += longint'(n) + 1;
                lock_time_min = n + 1 < lock_time_min ? n + 1 : lock_time_min;
                lock_time_max = n + 1 > lock_time_max ? n + 1 : lock_time_max;
                was_locked = 1'b1;
            end
            if (was_locked && !locked) begin
                lock_losses++;
            end
            was_locked = locked;

            // Lock share by window, after lock
            if (n % WINDOW == WINDOW - 1) begin
                if (lock_symbol >= 0 && n > lock_symbol) begin
                    windows++;
                    window_hit_sum += longint'(window_hits);
                    lowest_hits = window_hits < lowest_hits ? window_hits : lowest_hits;
                    if (window_hits * 64 < LOCK_OFF * WINDOW) begin
                        windows_below_off++;
                    end
                end
                window_hits = 0;
            end

            // A slip is counted once the mean phase error over the dwell has come
            // within 1/16 turn of another quarter. Excursions count every departure
            // of the phase error itself past 1/8 turn from the held quarter.
            if (lock_symbol >= 0 && n > lock_symbol) begin
                counted_symbols++;
                history_sum += phase_error - history[fill % dwell];
                history[fill % dwell] = phase_error;
                fill++;
                mean_error = history_sum / longint'(dwell);
                nearest = (mean_error >= 0 ? mean_error + QUARTER / 2 : mean_error - QUARTER / 2) / QUARTER;
                if (fill == dwell) begin
                    held = nearest;
                end else if (fill > dwell && nearest != held
                             && mean_error - nearest * QUARTER < QUARTER / 4
                             && nearest * QUARTER - mean_error < QUARTER / 4) begin
                    trial_slips += int'(nearest > held ? nearest - held : held - nearest);
                    if (verbose) begin
                        $display("trial %0d: slip from quarter %0d to %0d, %0d symbols after lock",
                                 trial, held, nearest, n - lock_symbol);
                    end
                    held = nearest;
                end
                if (fill >= dwell) begin
                    if (phase_error - held * QUARTER > QUARTER / 2 || held * QUARTER - phase_error > QUARTER / 2) begin
                        excursions += outside ? 0 : 1;
                        outside = 1'b1;
                    end else begin
                        outside = 1'b0;
                    end
                end
            end
        end

        slips += trial_slips;
        if (trials <= 20 || lock_symbol < 0) begin
            $display("trial %0d: %s, %0d slips", trial,
                     lock_symbol < 0 ? "no lock within the timeout" : $sformatf("lock after %0d symbols", lock_symbol + 1),
                     trial_slips);
        end
    endtask

    initial begin
        int  seed_value;
        real residual;
        real lower;
        real upper;
        string verdict;

        if ($value$plusargs("seed=%d", seed_value)) begin
            void'($urandom(seed_value));
        end
        void'($value$plusargs("kp=%d", kp));
        void'($value$plusargs("ki=%d", ki));
        void'($value$plusargs("track_kp=%d", kp_track));
        void'($value$plusargs("track_ki=%d", ki_track));
        void'($value$plusargs("es_n0=%f", es_n0_db));
        void'($value$plusargs("rail=%f", rail));
        void'($value$plusargs("offset=%d", offset));
        void'($value$plusargs("seed_error=%d", seed_error));
        void'($value$plusargs("trials=%d", trials));
        void'($value$plusargs("symbols=%d", symbols));
        void'($value$plusargs("dwell=%d", dwell));
        void'($value$plusargs("target=%d", target));
        verbose = $test$plusargs("verbose");
        carrier_kp = 5'(kp);
        carrier_ki = 5'(ki);
        track_kp = 5'(kp_track);
        track_ki = 5'(ki_track);

        // Es = 2 rail^2 and the noise is N0 / 2 a rail, so sigma = rail / sqrt(Es/N0)
        noise_sigma = rail / $sqrt($pow(10.0, es_n0_db / 10.0));

        for (int trial = 0; trial < trials; trial++) begin
            run_trial(trial);
        end

        // Figures
        residual = 360.0 / TWO_PI * residual_sum / real'(residual_count);
        $display("setup: KP %0d, KI %0d, tracking KP %0d, KI %0d, Es/N0 %0.1f dB, rail %0.1f, sigma %0.2f, offset %0d, seed error %0d, dwell %0d",
                 kp, ki, kp_track, ki_track, es_n0_db, rail, noise_sigma, offset, seed_error, dwell);
        $display("pull-in: %0d of %0d trials locked within %0d symbols, after %0d at least, %0.0f on average, %0d at most",
                 locked_trials, trials, LOCK_TIMEOUT, locked_trials > 0 ? lock_time_min : 0,
                 locked_trials > 0 ? real'(lock_time_sum) / real'(locked_trials) : 0.0, lock_time_max);
        $display("lock share: %0d windows after lock, mean %0.1f/64, lowest %0.1f/64, %0d below LOCK_OFF, lock lost %0d times",
                 windows, windows > 0 ? 64.0 * real'(window_hit_sum) / real'(windows) / real'(WINDOW) : 0.0,
                 windows > 0 ? 64.0 * real'(lowest_hits) / real'(WINDOW) : 0.0, windows_below_off, lock_losses);
        if (counted_symbols == 0) begin
            $display("slips: no symbols counted, since no trial locked");
        end else begin
            // One-sided 95% bounds on the mean interval, about N / 3 with no slip
            lower = real'(counted_symbols) / poisson_bound(slips, 0.05);
            upper = slips == 0 ? 0.0 : real'(counted_symbols) / poisson_bound(slips - 1, 0.95);
            if (slips == 0) begin
                $display("slips: 0 in %0d symbols, mean interval above %0.0f symbols (95%%), %0d excursions past 1/8 turn",
                         counted_symbols, lower, excursions);
            end else begin
                $display("slips: %0d in %0d symbols, mean interval %0.0f symbols (95%%: above %0.0f, below %0.0f), %0d excursions past 1/8 turn",
                         slips, counted_symbols, real'(counted_symbols) / real'(slips), lower, upper, excursions);
            end
            if (lower >= real'(target)) begin
                verdict = "met";
            end else if (slips > 0 && upper < real'(target)) begin
                verdict = "missed";
            end else begin
                verdict = "not decided";
            end
            $display("target %0d symbols: %s", target, verdict);
        end
        $display("phase check: output angle against the phase error, mean %0.2f degrees", residual);

        if (residual > 1.0 || residual < -1.0) begin
            $fatal(1, "BENCH FAIL: the phase bookkeeping does not follow the outputs");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
