// Acquisition group testbench: search, lock, frame sync, flywheel and restart
`ifndef TDMR_CORR_BINS
`define TDMR_CORR_BINS 2
`endif
module acquisition_tb;

    localparam int  BINS = `TDMR_CORR_BINS;
    localparam real TWO_PI = 6.283185307179586;
    localparam int  SLOT = 5;
    localparam int  PASSES = 16 / BINS;
    localparam int  HISTORY = 1 << 18;

    int preamble_symbols = 32;
    int frame_symbols = 32 + 96 * SLOT;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         symbol_valid = 1'b0;
    logic [9:0]   symbol_i = '0;
    logic [9:0]   symbol_q = '0;
    logic         enable = 1'b0;
    logic [4:0]   carrier_kp = 5'd6;
    logic [4:0]   carrier_ki = 5'd2;
    logic [4:0]   track_kp = 5'd4;
    logic [4:0]   track_ki = 5'd0;
    logic [5:0]   lock_on = 6'd26;
    logic [5:0]   lock_off = 6'd22;
    logic [3:0]   lock_window = 4'd6;
    logic [19:0]  lock_timeout = 20'd3000;
    logic [19:0]  sync_timeout = 20'h80000;
    logic [15:0]  bin_step = 16'h4000;
    logic [15:0]  sync_threshold = 16'd192;
    logic [10:0]  sync_window = 11'd200;
    logic [3:0]   miss_limit = 4'd3;
    logic [6:0]   preamble_length = 7'd32;
    logic [11:0]  slot_length = 12'(SLOT);
    logic [191:0] preamble = '0;
    logic         resync = 1'b0;
    logic         carrier_valid;
    logic [9:0]   carrier_i;
    logic [9:0]   carrier_q;
    logic         candidate;
    logic         confirm;
    logic         in_sync;
    logic         sync_lost;
    logic [1:0]   ambiguity;
    logic         locked;
    logic         searching;
    logic [3:0]   best_bin;
    logic [1:0]   sync_state;
    logic [19:0]  carrier_frequency;
    logic [15:0]  peak_metric;
    logic         lock_event;
    logic         sync_event;
    logic         sync_lost_event;
    logic         search_restart_event;

    real period_ns = 9.708;
    int  failures = 0;

    tdmr_acquisition #(
        .CORR_BINS(BINS)
    ) dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .symbol_valid        (symbol_valid),
        .symbol_i            (symbol_i),
        .symbol_q            (symbol_q),
        .enable              (enable),
        .carrier_kp          (carrier_kp),
        .carrier_ki          (carrier_ki),
        .track_kp            (track_kp),
        .track_ki            (track_ki),
        .lock_on             (lock_on),
        .lock_off            (lock_off),
        .lock_window         (lock_window),
        .lock_timeout        (lock_timeout),
        .sync_timeout        (sync_timeout),
        .bin_step            (bin_step),
        .sync_threshold      (sync_threshold),
        .sync_window         (sync_window),
        .miss_limit          (miss_limit),
        .preamble_length     (preamble_length),
        .slot_length         (slot_length),
        .preamble            (preamble),
        .resync              (resync),
        .samples_lost        (1'b0),
        .carrier_valid       (carrier_valid),
        .carrier_i           (carrier_i),
        .carrier_q           (carrier_q),
        .candidate           (candidate),
        .confirm             (confirm),
        .in_sync             (in_sync),
        .sync_lost           (sync_lost),
        .ambiguity           (ambiguity),
        .locked              (locked),
        .searching           (searching),
        .best_bin            (best_bin),
        .sync_state          (sync_state),
        .carrier_frequency   (carrier_frequency),
        .peak_metric         (peak_metric),
        .lock_event          (lock_event),
        .sync_event          (sync_event),
        .sync_lost_event     (sync_lost_event),
        .search_restart_event(search_restart_event)
    );

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    initial begin
        #(period_ns * 40_000_000.0);
        $fatal(1, "BENCH FAIL: watchdog");
    end

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            failures++;
            $display("FAIL: %s", message);
        end
    endtask

    // Channel
    real offset_units;
    real start_phase;
    real phase_jump;
    real noise_sigma;
    real amplitude = 120.0;
    int  frame_offset;
    int  drop_frames;
    int  last_dropped_end;
    int  tx_count;
    bit  tx_preamble_end [HISTORY];
    bit  tx_negative_i [HISTORY];
    bit  tx_negative_q [HISTORY];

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

    initial begin : generator
        int  position;
        bit  dropping;
        bit  negative_i;
        bit  negative_q;
        real angle;
        real tx_i;
        real tx_q;
        @(posedge rst_n);
        forever begin
            repeat ($urandom_range(70, 42) - 1) @(negedge clk);
            #0.25;
            while (!rst_n) begin
                @(negedge clk);
                #0.25;
            end
            position = (tx_count + frame_offset) % frame_symbols;
            if (position == 0) begin
                dropping = drop_frames > 0;
                if (dropping) begin
                    drop_frames--;
                end
            end
            if (position < preamble_symbols && !dropping) begin
                negative_i = preamble[2*position];
                negative_q = preamble[2*position+1];
            end else begin
                negative_i = 1'($urandom_range(1));
                negative_q = 1'($urandom_range(1));
            end
            if (position == preamble_symbols - 1 && dropping) begin
                last_dropped_end = tx_count;
            end
            tx_preamble_end[tx_count % HISTORY] = position == preamble_symbols - 1 && !dropping;
            tx_negative_i[tx_count % HISTORY] = negative_i;
            tx_negative_q[tx_count % HISTORY] = negative_q;
            angle = start_phase + phase_jump + TWO_PI * offset_units * real'(tx_count) / 1048576.0;
            tx_i = negative_i ? -amplitude : amplitude;
            tx_q = negative_q ? -amplitude : amplitude;
            symbol_i = 10'(clamp10(tx_i * $cos(angle) - tx_q * $sin(angle) + noise_sigma * gaussian()));
            symbol_q = 10'(clamp10(tx_i * $sin(angle) + tx_q * $cos(angle) + noise_sigma * gaussian()));
            symbol_valid = 1'b1;
            tx_count++;
            @(negedge clk);
            #0.25;
            symbol_valid = 1'b0;
        end
    end

    // Monitor
    int rx_count;
    int candidate_index;
    int candidate_quadrant;
    int confirm_index;
    int sync_lost_index;
    int candidates;
    int confirms;
    int lock_events;
    int sync_events;
    int sync_lost_events;
    int restarts;
    bit rx_negative_i [64];
    bit rx_negative_q [64];
    int hunt_start = -1;
    int hunt_candidates;
    int candidate_hunt_start;

    // Bin 0 metric at zero phase, as the correlator forms it
    int rail_i [128];
    int rail_q [128];
    int reference_metric [HISTORY];
    int reference_quadrant [HISTORY];

    function automatic int rail(input logic [9:0] value);
        int scaled;
        scaled = (int'($signed(value)) * 511) >>> 14;
        return scaled > 7 ? 7 : (scaled < -8 ? -8 : scaled);
    endfunction

    task automatic reference_correlation(input int index);
        int re;
        int im;
        int x_i;
        int x_q;
        int p_i;
        int p_q;
        re = 0;
        im = 0;
        for (int m = 0; m < preamble_symbols; m++) begin
            x_i = rail_i[(index - preamble_symbols + 1 + m) % 128];
            x_q = rail_q[(index - preamble_symbols + 1 + m) % 128];
            p_i = preamble[2*m] ? -1 : 1;
            p_q = preamble[2*m+1] ? -1 : 1;
            re += p_i * x_i + p_q * x_q;
            im += p_i * x_q - p_q * x_i;
        end
        reference_metric[index % HISTORY] = (re < 0 ? -re : re) + (im < 0 ? -im : im);
        if ((re < 0 ? -re : re) >= (im < 0 ? -im : im)) begin
            reference_quadrant[index % HISTORY] = re < 0 ? 2 : 0;
        end else begin
            reference_quadrant[index % HISTORY] = im < 0 ? 3 : 1;
        end
    endtask

    always @(negedge clk) begin
        if (rst_n) begin
            if (carrier_valid) begin
                rx_negative_i[rx_count % 64] = carrier_i[9];
                rx_negative_q[rx_count % 64] = carrier_q[9];
                rail_i[rx_count % 128] = rail(carrier_i);
                rail_q[rx_count % 128] = rail(carrier_q);
                reference_correlation(rx_count);
                rx_count++;
            end
            if (sync_state == 2'd1 && hunt_start < 0) begin
                hunt_start = rx_count;
                hunt_candidates = 0;
            end
            if (sync_state != 2'd1 && sync_state != 2'd2) begin
                hunt_start = -1;
            end
            if (candidate) begin
                candidate_index = rx_count - 1;
                candidate_quadrant = measured_quadrant();
                candidate_hunt_start = hunt_start;
                hunt_candidates++;
                candidates++;
            end
            if (confirm) begin
                confirm_index = rx_count - 1;
                confirms++;
            end
            if (sync_lost) begin
                sync_lost_index = rx_count - 1;
            end
            lock_events += int'(lock_event);
            sync_events += int'(sync_event);
            sync_lost_events += int'(sync_lost_event);
            restarts += int'(search_restart_event);
            check(!(sync_event && !confirm) && !(sync_lost_event && !sync_lost), "event and pulse disagree");
            check(in_sync == (sync_state == 2'd3), "in_sync and sync_state disagree");
        end
    end

    // Bin 0 in tracking
    // Tracking starts at the first symbol that the correlator takes in after
    // the seed cycle. Once P tracking symbols fill the delay line, bin 0's
    // metric must equal the reference at every output. A candidate rarely falls
    // that early, so without this a wrong phasor on tracking's first symbol
    // passes most seeds.
    bit seed_seen;
    int tracking_start = -1;
    int tracking_outputs;

    always @(negedge clk) begin
        if (!rst_n || !dut.loop_closed) begin
            seed_seen = 1'b0;
            tracking_start = -1;
        end else begin
            if (seed_seen && tracking_start < 0 && dut.u_correlator.derotate) begin
                tracking_start = rx_count - 1;
            end
            seed_seen |= dut.seed;
            if (dut.metric_valid && tracking_start >= 0 && rx_count - tracking_start >= preamble_symbols) begin
                tracking_outputs++;
                check(int'(dut.metric) == reference_metric[(rx_count - 1) % HISTORY],
                      $sformatf("bin 0 metric %0d at tracking output %0d, reference %0d", dut.metric,
                                rx_count - 1 - tracking_start, reference_metric[(rx_count - 1) % HISTORY]));
            end
        end
    end

    // Waiting with a budget in symbols
    string waiting_for;
    int    deadline;

    task automatic expect_within(input string name, input int symbols);
        waiting_for = name;
        deadline = rx_count + symbols;
    endtask

    // The monitor runs first at each falling edge, so tests read its counters a little later
    task automatic tick();
        @(negedge clk);
        #0.5;
        if (rx_count > deadline) begin
            $fatal(1, "BENCH FAIL: no %s within the budget (sync_state %0d, locked %0d, searching %0d)",
                   waiting_for, sync_state, locked, searching);
        end
    endtask

    task automatic wait_symbols(input int symbols);
        int target;
        target = rx_count + symbols;
        deadline = target + 1;
        while (rx_count < target) begin
            tick();
        end
    endtask

    // Quadrant of the carrier output against the transmitted data
    function automatic int measured_quadrant();
        int agreements [4];
        int best;
        int index;
        bit ni;
        bit nq;
        bit rotated_i;
        bit rotated_q;
        for (int r = 0; r < 4; r++) begin
            agreements[r] = 0;
        end
        for (int back = 1; back <= 48; back++) begin
            index = rx_count - back;
            ni = rx_negative_i[index % 64];
            nq = rx_negative_q[index % 64];
            for (int r = 0; r < 4; r++) begin
                case (r)
                    0: begin rotated_i = ni; rotated_q = nq; end
                    1: begin rotated_i = nq; rotated_q = !ni; end
                    2: begin rotated_i = !ni; rotated_q = !nq; end
                    default: begin rotated_i = !nq; rotated_q = ni; end
                endcase
                if (rotated_i == tx_negative_i[index % HISTORY] && rotated_q == tx_negative_q[index % HISTORY]) begin
                    agreements[r]++;
                end
            end
        end
        best = 0;
        for (int r = 1; r < 4; r++) begin
            if (agreements[r] > agreements[best]) begin
                best = r;
            end
        end
        return best;
    endfunction

    // Set-up
    function automatic real bin_frequency(input int k);
        return real'((k - 8) * int'(bin_step));
    endfunction

    task automatic start(input int k, input real fraction, input real phase_degrees, input real sigma);
        @(negedge clk);
        rst_n = 1'b0;
        enable = 1'b0;
        preamble_length = 7'(preamble_symbols);
        frame_symbols = preamble_symbols + 96 * SLOT;
        offset_units = bin_frequency(k) + fraction * real'(bin_step);
        start_phase = TWO_PI * phase_degrees / 360.0;
        phase_jump = 0.0;
        noise_sigma = sigma;
        amplitude = 120.0;
        frame_offset = $urandom_range(frame_symbols - 1);
        drop_frames = 0;
        preamble = '0;
        for (int m = 0; m < preamble_symbols; m++) begin
            preamble[2*m +: 2] = 2'($urandom_range(3));
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        candidates = 0;
        confirms = 0;
        lock_events = 0;
        sync_events = 0;
        sync_lost_events = 0;
        restarts = 0;
        repeat (4) @(negedge clk);
        enable = 1'b1;
    endtask

    // Search to frame sync, with every check that a clean run allows
    int search_start;
    int search_end;

    task automatic search_and_lock(input int k, input bit exact);
        int frequency;
        int restarts_before;
        expect_within("search start", 3);
        while (!searching) begin
            tick();
        end
        search_start = rx_count;
        restarts_before = restarts;
        check(sync_state == 2'd0, "frame sync left waiting during the search");
        repeat (2) @(negedge clk);
        expect_within("search end", PASSES * (frame_symbols + preamble_symbols - 1) + 4);
        while (searching) begin
            check(!locked, "locked during the search");
            check(carrier_frequency == 20'd0, "carrier NCO not at zero during the search");
            tick();
        end
        search_end = rx_count;
        @(negedge clk);
        frequency = int'($signed(carrier_frequency));
        $display("search of %0d outputs: best bin %0d (expected %0d), seed %0d", search_end - search_start, best_bin, k, frequency);
        check(search_end - search_start >= PASSES * (frame_symbols + preamble_symbols - 1) && search_end - search_start <= PASSES * (frame_symbols + preamble_symbols - 1) + 1,
              "search length is not 16/N passes of a frame and P - 1 symbols");
        check(frequency == $rtoi(bin_frequency(int'(best_bin))), "NCO not seeded with f(k)");
        if (exact) begin
            check(best_bin == 4'(k), "wrong best bin");
        end else begin
            check(int'(best_bin) >= k - 1 && int'(best_bin) <= k + 1, "best bin more than one away");
        end
        expect_within("lock", 8 * (1 << int'(lock_window)));
        while (!locked) begin
            tick();
        end
        check(lock_events >= 1, "no lock event");
        check(restarts == restarts_before, "search restarted before lock");
    endtask

    // Frame sync caps the window at 2,032 symbols and at one symbol short of a frame
    function automatic int confirm_window();
        int window;
        window = sync_window == 11'd0 ? 1 : int'(sync_window);
        window = window > 2032 ? 2032 : window;
        return window > frame_symbols - 1 ? frame_symbols - 1 : window;
    endfunction

    // Waits for a confirm and checks it against the reference metric. A short preamble
    // can lose to a data sidelobe, which is correct behaviour, so the bench then
    // drops that sync and waits for the next one.
    task automatic confirmed_sync();
        int candidates_before;
        candidates_before = candidates;
        expect_within("confirm", 3 * frame_symbols + int'(sync_window));
        while (!in_sync) begin
            tick();
        end
        $display("candidate at %0d after %0d candidates, confirm at %0d, metric %0d (reference %0d), ambiguity %0d, carrier quadrant %0d",
                 candidate_index, candidates - candidates_before, confirm_index, peak_metric,
                 reference_metric[candidate_index % HISTORY], ambiguity, candidate_quadrant);
        check(int'(peak_metric) == reference_metric[candidate_index % HISTORY], "peak metric differs from the reference correlation");
        check(int'(peak_metric) >= int'(sync_threshold), "confirmed candidate below the threshold");
        check(int'(ambiguity) == reference_quadrant[candidate_index % HISTORY], "ambiguity differs from the quadrant of the reference correlation");
        check(confirm_index == candidate_index + confirm_window(), "confirm not a window after the candidate");
        for (int index = candidate_index + 1; index <= confirm_index; index++) begin
            check(reference_metric[index % HISTORY] <= int'(peak_metric), $sformatf("larger metric at %0d inside the window", index));
        end
        if (hunt_candidates == 1 && candidate_hunt_start >= 0) begin
            for (int index = candidate_hunt_start + 1; index < candidate_index; index++) begin
                check(reference_metric[index % HISTORY] < int'(sync_threshold), $sformatf("metric above the threshold at %0d before the first candidate", index));
            end
        end
        check(sync_events == confirms, "sync event count");
    endtask

    task automatic frame_sync_on_clean_signal();
        for (int attempt = 0; attempt < 3; attempt++) begin
            confirmed_sync();
            if (tx_preamble_end[candidate_index % HISTORY]) begin
                check(int'(ambiguity) == candidate_quadrant, "ambiguity does not match the carrier quadrant at the peak");
                return;
            end
            $display("sync on a data sidelobe at frame position %0d, dropped by resync", (candidate_index + frame_offset) % frame_symbols);
            pulse_resync();
        end
        check(1'b0, "three syncs in a row on data sidelobes");
    endtask

    task automatic pulse_resync();
        @(negedge clk);
        resync = 1'b1;
        @(negedge clk);
        resync = 1'b0;
        @(negedge clk);
    endtask

    // Mean NCO frequency over the next symbols
    real tracked_frequency;

    task automatic measure_tracking(input int symbols);
        tracked_frequency = 0.0;
        for (int n = 0; n < symbols; n++) begin
            wait_symbols(1);
            tracked_frequency += real'(int'($signed(carrier_frequency))) / real'(symbols);
        end
    endtask

    // Tests
    // With 4-bit rails, |Re| + |Im| of the centre bin at its worst phase can fall
    // to that of a neighbour one step of half a turn away at its best. An exact bin
    // is therefore only expected where three quarters of a turn separate the bins
    // over the preamble (P = 64, step 0x3000). Elsewhere a neighbour is accepted.
    task automatic separated_bins();
        preamble_symbols = 64;
        bin_step = 16'h3000;
        sync_threshold = 16'd384;
    endtask

    task automatic default_bins();
        preamble_symbols = 32;
        bin_step = 16'h4000;
        sync_threshold = 16'd192;
    endtask

    task automatic test_acquire();
        int k;
        separated_bins();
        k = $urandom_range(15, 0);
        start(k, 0.0, real'($urandom_range(359)), 0.0);
        search_and_lock(k, 1'b1);
        frame_sync_on_clean_signal();
        default_bins();
        k = $urandom_range(14, 1);
        start(k, ($urandom_range(1) == 1 ? 1.0 : -1.0) * real'($urandom_range(45, 0)) / 100.0, real'($urandom_range(359)), 0.0);
        search_and_lock(k, 1'b0);
        frame_sync_on_clean_signal();
    endtask

    task automatic test_quadrant();
        int quadrant;
        int lost_before;
        separated_bins();
        for (int r = 0; r < 4; r++) begin
            start(8, 0.0, 20.0 + 90.0 * real'(r), 0.0);
            search_and_lock(8, 1'b1);
            frame_sync_on_clean_signal();
            check(int'(ambiguity) == r, $sformatf("ambiguity %0d for a channel phase near %0d degrees", ambiguity, 90 * r));
        end

        // A 90 degree turn of the channel is invisible to the loop and shows at the next hit
        lost_before = sync_lost_events;
        phase_jump = TWO_PI / 4.0;
        wait_symbols(2 * frame_symbols);
        quadrant = measured_quadrant();
        $display("after a quarter turn: ambiguity %0d, carrier quadrant %0d", ambiguity, quadrant);
        check(int'(ambiguity) == quadrant && quadrant == 0, "flywheel hit did not follow the quarter turn");
        check(in_sync && sync_lost_events == lost_before, "sync lost over a quarter turn");
        default_bins();
    endtask

    task automatic test_flywheel();
        int k;
        int lost_before;
        k = $urandom_range(15, 0);
        start(k, 0.0, real'($urandom_range(359)), 0.0);
        search_and_lock(k, 1'b0);
        frame_sync_on_clean_signal();

        // Fewer misses than the limit
        lost_before = sync_lost_events;
        drop_frames = int'(miss_limit) - 1;
        expect_within("dropped frames", (int'(miss_limit) + 1) * frame_symbols);
        while (drop_frames != 0) begin
            tick();
        end
        wait_symbols(frame_symbols + preamble_symbols + 2);
        check(in_sync && sync_lost_events == lost_before, "sync lost with fewer misses than the limit");

        // Misses up to the limit
        lost_before = sync_lost_events;
        drop_frames = int'(miss_limit);
        expect_within("sync loss", (int'(miss_limit) + 2) * frame_symbols);
        while (sync_lost_events == lost_before) begin
            tick();
        end
        check(drop_frames == 0 && sync_lost_index == last_dropped_end, "sync not lost at the last missing preamble");
        check(sync_state == 2'd1, "frame sync not hunting after the loss");

        // Preambles back, so frame sync hunts and confirms again
        frame_sync_on_clean_signal();

        // Resync drops sync at once
        lost_before = sync_lost_events;
        pulse_resync();
        check(sync_state == 2'd1 && sync_lost_events == lost_before + 1, "resync did not drop sync");
        frame_sync_on_clean_signal();
    endtask

    task automatic test_restart();
        int k;
        int first_bin;
        int lost_before;

        // No signal: the loop closes, never locks and the search starts again
        k = $urandom_range(15, 0);
        lock_window = 4'd8;
        start(k, 0.0, real'($urandom_range(359)), 20.0);
        amplitude = 0.0;
        lock_timeout = 20'd1000;
        expect_within("first search", PASSES * (frame_symbols + preamble_symbols - 1) + 8);
        while (!searching) begin
            tick();
        end
        while (searching) begin
            tick();
        end
        search_end = rx_count;
        expect_within("restart", 1010);
        while (restarts == 0 && !locked) begin
            tick();
        end
        check(!locked, "locked on noise");
        $display("restart %0d symbols after the loop closed", rx_count - search_end);
        check(rx_count - search_end >= 999 && rx_count - search_end <= 1001, "restart not at the lock timeout");
        @(negedge clk);
        check(searching && carrier_frequency == 20'd0, "restart did not reopen the search with the NCO at zero");

        // The signal arrives with the restart
        amplitude = 120.0;
        search_and_lock(k, 1'b0);
        frame_sync_on_clean_signal();

        // The signal moves to another bin: lock is lost, and the search restarts
        first_bin = k;
        lost_before = sync_lost_events;
        k = (k + 5) % 16;
        offset_units = bin_frequency(k);
        expect_within("loss of lock", 8 * (1 << int'(lock_window)));
        while (locked) begin
            tick();
        end
        repeat (2) @(negedge clk);
        check(sync_lost_events == lost_before + 1 && sync_state == 2'd0, "loss of lock did not drop sync");
        expect_within("second restart", int'(lock_timeout) + 2);
        while (restarts == 1) begin
            tick();
        end
        search_and_lock(k, 1'b0);
        check(int'(best_bin) != first_bin, "bin did not follow the signal");
        frame_sync_on_clean_signal();

        // A timeout of zero never restarts
        start(k, 0.0, 0.0, 20.0);
        amplitude = 0.0;
        lock_timeout = 20'd0;
        expect_within("search", PASSES * (frame_symbols + preamble_symbols - 1) + 8);
        while (!searching) begin
            tick();
        end
        while (searching) begin
            tick();
        end
        wait_symbols(3000);
        check(restarts == 0 && !searching, "restart with a timeout of zero");

        // Enable low clears the search
        enable = 1'b0;
        @(negedge clk);
        @(negedge clk);
        check(!searching && !locked && sync_state == 2'd0 && carrier_frequency == 20'd0, "enable low did not clear the search");
        lock_timeout = 20'd3000;
        lock_window = 4'd6;
    endtask

    // Es/N0 of 4 dB with a 96-symbol preamble and the reset bin step, gains and
    // lock timeout. Pull-in from a bin off takes up to about 7,000 symbols there.
    task automatic test_noise();
        int k;
        preamble_symbols = 96;
        bin_step = 16'h1555;
        sync_threshold = 16'd448;
        sync_window = 11'd256;
        lock_window = 4'd10;
        lock_on = 6'd24;
        lock_off = 6'd21;
        lock_timeout = 20'd16384;
        for (int run = 0; run < 2; run++) begin
            k = $urandom_range(14, 1);
            start(k, (real'($urandom_range(60)) - 30.0) / 100.0, real'($urandom_range(359)), 120.0 / $sqrt(2.5));
            search_and_lock(k, 1'b0);
            confirmed_sync();
            check(tx_preamble_end[candidate_index % HISTORY], "confirmed candidate at 4 dB is not a preamble end");
            if (int'(ambiguity) != candidate_quadrant) begin
                $display("note: the carrier slipped a quadrant inside the preamble");
            end
        end
        preamble_symbols = 32;
        bin_step = 16'h4000;
        sync_threshold = 16'd192;
        sync_window = 11'd200;
        lock_window = 4'd6;
        lock_on = 6'd26;
        lock_off = 6'd22;
        lock_timeout = 20'd3000;
    endtask

    // With a 16-symbol preamble the bins barely differ, so the search may seed a
    // bin or two away and the loop must pull in from there. A bin too far off
    // fails to lock, and the lock timeout brings the search back. A seed near a
    // sixteenth of a turn from the signal (modulo a quarter) can hold a false
    // lock that no timeout catches, so the bench then restarts through enable,
    // as the driver must. The step stays at 0x4000, because with 16 steps of a
    // quarter turn or more two bins alias for QPSK.
    task automatic lock_with_restarts(output int searches);
        searches = 0;
        while (!locked && searches < 4) begin
            expect_within("search", 3);
            while (!searching) begin
                tick();
            end
            searches++;
            expect_within("end of the search", PASSES * (frame_symbols + preamble_symbols - 1) + 4);
            while (searching) begin
                tick();
            end
            expect_within("lock or restart", int'(lock_timeout) + 2);
            while (!locked && !searching) begin
                tick();
            end
        end
        check(locked, "no lock after four searches");
    endtask

    task automatic test_short();
        int k;
        int searches;
        int false_locks;
        preamble_symbols = 16;
        bin_step = 16'h4000;
        sync_threshold = 16'd100;
        sync_window = 11'd500;
        lock_timeout = 20'd1000;
        lock_window = 4'd8;
        false_locks = 0;
        for (int run = 0; run < 3; run++) begin
            k = $urandom_range(15, 0);
            start(k, 0.0, real'($urandom_range(359)), 0.0);
            for (int attempt = 0; attempt < 2; attempt++) begin
                lock_with_restarts(searches);
                measure_tracking(200);
                $display("P = 16: bin %0d (expected %0d) after %0d searches, tracking at %0.0f (offset %0.0f)",
                         best_bin, k, searches, tracked_frequency, offset_units);
                if (tracked_frequency > offset_units - 2048.0 && tracked_frequency < offset_units + 2048.0) begin
                    break;
                end
                $display("P = 16: false lock, restarted through enable");
                false_locks++;
                enable = 1'b0;
                repeat (2) @(negedge clk);
                enable = 1'b1;
            end
            check(tracked_frequency > offset_units - 2048.0 && tracked_frequency < offset_units + 2048.0,
                  "loop not tracking the signal's offset after a restart");
            frame_sync_on_clean_signal();
        end
        check(false_locks < 2, "more than one false lock in three acquisitions");
        preamble_symbols = 32;
        bin_step = 16'h4000;
        sync_threshold = 16'd192;
        sync_window = 11'd200;
        lock_timeout = 20'd3000;
        lock_window = 4'd6;
    endtask

    initial begin
        string test;
        int    seed_value;
        int    expected_bins;
        if ($value$plusargs("bins=%d", expected_bins) && expected_bins != BINS) begin
            $fatal(1, "BENCH FAIL: built with %0d correlator bins, not %0d", BINS, expected_bins);
        end
        $display("correlator bins %0d, %0d passes", BINS, PASSES);
        if ($value$plusargs("seed=%d", seed_value)) begin
            void'($urandom(seed_value));
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "all";
        end
        if (test == "all" || test == "acquire") begin
            test_acquire();
        end
        if (test == "all" || test == "quadrant") begin
            test_quadrant();
        end
        if (test == "all" || test == "flywheel") begin
            test_flywheel();
        end
        if (test == "all" || test == "restart") begin
            test_restart();
        end
        if (test == "all" || test == "noise") begin
            test_noise();
        end
        if (test == "all" || test == "short") begin
            test_short();
        end
        $display("bin 0 metric checked at %0d tracking outputs", tracking_outputs);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $fatal(1, "BENCH FAIL: %0d checks failed", failures);
        end
        $finish;
    end

endmodule
