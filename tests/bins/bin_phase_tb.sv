`timescale 1ns/1ps

`ifndef TDMR_CORR_BINS
`define TDMR_CORR_BINS 2
`endif

// Every correlator bin's metric against the bins' model, in each kind of search and in tracking
module bin_phase_tb;

    import tdmr_tb_pkg::*;
    import tdmr_bins_model_pkg::*;

    localparam int BINS = `TDMR_CORR_BINS;
    localparam int MAX_SEARCHES = 64;

    // Registers
    localparam logic [11:0] CONTROL = 12'h004;
    localparam logic [11:0] COMMIT = 12'h00C;
    localparam logic [11:0] FRAME = 12'h010;
    localparam logic [11:0] PREAMBLE0 = 12'h040;
    localparam logic [11:0] SEARCH = 12'h068;
    localparam logic [11:0] LOCK_TIMEOUT = 12'h070;
    localparam logic [11:0] TIMING_GAINS = 12'h078;
    localparam logic [11:0] SYNC_TIMEOUT = 12'h084;

    // Search states
    localparam logic [2:0] STATE_IDLE = 3'd0;
    localparam logic [2:0] STATE_SEARCH = 3'd1;
    localparam logic [2:0] STATE_SETTLE = 3'd2;
    localparam logic [2:0] STATE_SEED = 3'd3;
    localparam logic [2:0] STATE_TRACK = 3'd4;

    // Timing loop held with the largest shifts, so that every symbol is eight samples
    // after the one before, and with the proportional shift at 0 for one symbol
    localparam logic [31:0] TIMING_HELD = 32'h0000_1F1F;
    localparam logic [31:0] TIMING_KICK = 32'h0000_1F00;

    // Settings
    int           preamble_length = 13;
    int           slot_length = 5;
    int unsigned  bin_step = 32'h3555;
    int           lock_timeout = 10;
    logic [191:0] preamble = '0;
    string        scenario = "full";

    // Clocks
    localparam real CLK_PERIOD = 9.708;
    localparam real ADC_PERIOD = 67.93;
    localparam real HCLK_PERIOD = 20.0;
    localparam int SYMBOL_CYCLES = 56;

    logic clk = 1'b0;
    logic adc_clk = 1'b0;
    logic hclk = 1'b0;
    real  adc_period = ADC_PERIOD;

    initial begin
        #1.3;
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        #7.1;
        forever #(adc_period / 2.0) adc_clk = ~adc_clk;
    end

    initial begin
        #3.7;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    // Device under test
    logic        rst_n = 1'b1;
    logic        adc_rst_n = 1'b1;
    logic        hresetn = 1'b1;
    logic [9:0]  adc_i;
    logic [9:0]  adc_q;
    logic [31:0] out_data;
    logic        out_valid;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;
    logic [7:0]  scan_out;

    tdmr dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .adc_clk  (adc_clk),
        .adc_rst_n(adc_rst_n),
        .adc_i    (adc_i),
        .adc_q    (adc_q),
        .out_data (out_data),
        .out_valid(out_valid),
        .out_ready(1'b1),
        .hclk     (hclk),
        .hresetn  (hresetn),
        .hsel     (hsel),
        .haddr    (haddr),
        .htrans   (htrans),
        .hwrite   (hwrite),
        .hsize    (hsize),
        .hwdata   (hwdata),
        .hready   (hreadyout),
        .hreadyout(hreadyout),
        .hresp    (hresp),
        .hrdata   (hrdata),
        .irq      (irq),
        .test_mode(1'b0),
        .scan_en  (1'b0),
        .scan_in  (8'h00),
        .scan_out (scan_out)
    );

    tdmr_tb_source source (
        .adc_clk(adc_clk),
        .adc_i  (adc_i),
        .adc_q  (adc_q)
    );

    tdmr_tb_ahb ahb (
        .hclk     (hclk),
        .hresetn  (hresetn),
        .hsel     (hsel),
        .haddr    (haddr),
        .htrans   (htrans),
        .hwrite   (hwrite),
        .hsize    (hsize),
        .hwdata   (hwdata),
        .hreadyout(hreadyout),
        .hresp    (hresp),
        .hrdata   (hrdata)
    );

    // Probes
    logic        derotate;
    logic [9:0]  symbol_i;
    logic [9:0]  symbol_q;
    logic        metric_valid;
    logic [11:0] metric [BINS];
    logic        clear_peak;
    logic [2:0]  search_state;
    logic [19:0] search_base;
    logic        bins_running;
    logic        control_enable;

`ifdef NETLIST
    `include "bin_phase_netlist_probes.svh"
`else
    assign derotate = dut.u_acquisition.u_correlator.derotate;
    assign symbol_i = dut.u_acquisition.u_correlator.symbol_i;
    assign symbol_q = dut.u_acquisition.u_correlator.symbol_q;
    assign metric_valid = dut.u_acquisition.u_correlator.metric_valid;
    for (genvar b = 0; b < BINS; b++) begin : gen_metric
        assign metric[b] = dut.u_acquisition.u_correlator.gen_bin[b].u_bin.metric;
    end
    assign clear_peak = dut.u_acquisition.u_search.clear_peak;
    assign search_state = dut.u_acquisition.u_search.state;
    assign search_base = dut.u_acquisition.u_search.base;
    assign bins_running = dut.u_acquisition.u_correlator.bins_running;
    assign control_enable = dut.u_host.u_registers.enable;
`endif

    function automatic bit searching(input logic [2:0] state);
        return state == STATE_SEARCH || state == STATE_SETTLE || state == STATE_SEED;
    endfunction

    function automatic int unsigned base_frequency(input logic [2:0] state, input logic [19:0] base);
        return state == STATE_TRACK ? 0 : int'(base);
    endfunction

    // Best bin k from the base at the seed, f(k) = (k - 8) * BIN_STEP
    function automatic int best_bin(input logic [19:0] base);
        return ((int'(base) + 8 * int'(bin_step)) % (1 << 20)) / int'(bin_step);
    endfunction

    // Symbols of a search up to its last pass's last: 16 / N passes of one frame and P - 1
    function automatic int last_pass_symbol();
        return 16 / BINS * (96 * slot_length + 2 * preamble_length - 1);
    endfunction

    // Results
    int     errors = 0;
    int     mismatches = 0;
    string  problems [$];

    task automatic fail(input string message);
        errors++;
        problems.push_back(message);
        $error("bin-phase: %s", message);
    endtask

    // Reference bins and what the monitor has seen
    bin_model    models [BINS];
    longint      cycle = 0;
    int          symbols = 0;
    int          all_symbols = 0;
    int          outputs = 0;
    bit          settings_known = 1'b0;
    logic [2:0]  state_history [2];
    logic [19:0] base_history [2];
    bit          bin_running [BINS];

    int          searches = 0;
    int          search_outputs = 0;
    int          search_symbols = 0;
    string       search_kind [MAX_SEARCHES + 1];
    int          compared [MAX_SEARCHES + 1][BINS];
    int          differing [MAX_SEARCHES + 1][BINS][2];
    int          largest [MAX_SEARCHES + 1][BINS];

    // End of each search: best bin, cycles from the last pass's last symbol to the next,
    // and the seed cycle against that next symbol's derotate cycle
    int          search_k [MAX_SEARCHES + 1];
    int          search_gap [MAX_SEARCHES + 1];
    longint      search_next [MAX_SEARCHES + 1];
    longint      search_seed [MAX_SEARCHES + 1];
    longint      last_pass_cycle = -1;
    longint      seed_cycle = -1;
    bit          tracking = 1'b0;
    int          tracking_symbols = 0;
    bit          symbol_in_tracking = 1'b0;

    longint      last_derotate = -1000;
    longint      enable_fall = -1;
    longint      enable_rise = -1;
    logic        enable_previous = 1'b0;
    bit          stop_within_turn = 1'b0;
    bit          stop_seen = 1'b0;
    longint      stop_cycle = -1000;
    longint      running_fall = -1;
    logic        running_previous = 1'b0;
    int          stopped_symbols = 0;
    bit          reset_since_search = 1'b0;
    bit          reset_in_search = 1'b0;
    longint      check_running_at = -1;

    initial begin
        for (int b = 0; b < BINS; b++) begin
            models[b] = new(b);
        end
        search_kind[0] = "before the first search";
        for (int s = 0; s <= MAX_SEARCHES; s++) begin
            search_k[s] = -1;
            search_gap[s] = -1;
            search_next[s] = -1;
            search_seed[s] = -1;
            for (int b = 0; b < BINS; b++) begin
                compared[s][b] = 0;
                differing[s][b] = '{0, 0};
                largest[s][b] = 0;
            end
        end
    end

    // Core reset: the bins restart at phase 0 with their phasors unknown
    always @(negedge rst_n) begin
        bit within_turn;
        within_turn = cycle - last_derotate < 28;
        for (int b = 0; b < BINS; b++) begin
            models[b].reset(within_turn);
        end
        symbols = 0;
        settings_known = 1'b0;
        reset_since_search = 1'b1;
        reset_in_search = searching(state_history[0]);
        seed_cycle = -1;
        tracking = 1'b0;
        if (cycle > 0) begin
            $display("bin-phase: core reset in cycle %0d, search state %0d, %0d cycles after the last symbol%s", cycle,
                     state_history[0], cycle - last_derotate, within_turn ? ", inside its turn" : "");
        end
    end

    // Samples at the falling edge of clk, where RTL and netlist values have settled
    event cycle_done;

    always @(negedge clk) begin
        cycle++;
        if (rst_n) begin
            watch_enable();
            watch_running();
            watch_seed();
            watch_stop();
            if (clear_peak === 1'b1) begin
                search_started();
            end
            if (derotate === 1'b1) begin
                take_symbol();
            end
            if (metric_valid === 1'b1) begin
                compare_outputs();
            end
        end
        state_history[1] = state_history[0];
        state_history[0] = search_state;
        base_history[1] = base_history[0];
        base_history[0] = search_base;
        -> cycle_done;
    end

    function automatic string kind_of_start();
        if (searches == 1) begin
            return "from idle after power-on";
        end
        if (reset_since_search) begin
            return reset_in_search ? "from idle after a core reset in mid-search" : "from idle after a core reset";
        end
        if (state_history[0] == STATE_TRACK) begin
            return "lock timeout from tracking";
        end
        if (stop_seen && stop_within_turn) begin
            return "stop and restart within one turn";
        end
        if (stop_seen) begin
            return "stop and restart across idle cycles";
        end
        return "from idle";
    endfunction

    task automatic search_started();
        string evidence;
        if (searches == MAX_SEARCHES) begin
            fail("too many searches for the bench's tables");
            finish_run();
        end
        searches++;
        search_outputs = 0;
        search_symbols = 0;
        last_pass_cycle = -1;
        seed_cycle = -1;
        tracking = 1'b0;
        search_kind[searches] = kind_of_start();
        if (search_state !== STATE_SEARCH) begin
            fail($sformatf("search %0d: state %b after clear_peak, not SEARCH", searches, search_state));
        end
        for (int b = 0; b < BINS; b++) begin
            models[b].start_search();
        end

        evidence = "";
        if (stop_seen) begin
            evidence = $sformatf(", CONTROL.ENABLE low in cycles %0d to %0d, last symbol derotated in cycle %0d",
                                 enable_fall, enable_rise - 1, last_derotate);
        end
        if (running_fall >= 0) begin
            evidence = {evidence, $sformatf(", bins_running fell in cycle %0d, %0d symbols with the gated bins stopped",
                                            running_fall, stopped_symbols)};
        end
        $display("bin-phase: search %0d starts in cycle %0d, %s%s", searches, cycle, search_kind[searches], evidence);

        // A stop within one turn leaves bins_running low for this cycle only
        if (search_kind[searches] == "stop and restart within one turn") begin
            if (running_fall != cycle || stopped_symbols != 0) begin
                fail($sformatf("search %0d: bins_running fell in cycle %0d with %0d symbols stopped, not in the start cycle alone",
                               searches, running_fall, stopped_symbols));
            end
            check_running_at = cycle + 1;
        end
        stop_seen = 1'b0;
        stop_within_turn = 1'b0;
        reset_since_search = 1'b0;
        running_fall = -1;
        stopped_symbols = 0;
    endtask

    // The seed is the first cycle in TRACK, in which the loop closes
    task automatic watch_seed();
        if (search_state === STATE_TRACK && state_history[0] !== STATE_TRACK && searches > 0 && seed_cycle < 0) begin
            seed_cycle = cycle;
            search_seed[searches] = cycle;
            search_k[searches] = best_bin(search_base);
        end
    endtask

    // A stop in the cycles around a derotate leaves bin 0's next phasor open: the
    // specification gives no phase to symbols after a stop, and bin 0 forms the
    // phasor in the two cycles after the derotate.
    task automatic watch_stop();
        if (searching(state_history[0]) && search_state === STATE_IDLE) begin
            stop_cycle = cycle;
            if (cycle - last_derotate <= 2) begin
                models[0].forget_phasor();
            end
        end
    endtask

    task automatic take_symbol();
        bit running;
        bit first_tracking;
        int unsigned offset;
        int carrier_i;
        int carrier_q;

        // bins_running holds through the turn the value of searching in the idle cycle
        // before the carrier output, two cycles back
        running = searching(state_history[1]);
        carrier_i = int'($signed(symbol_i));
        carrier_q = int'($signed(symbol_q));
        if ($isunknown({symbol_i, symbol_q, search_state, search_base, state_history[0], base_history[0], state_history[1]})) begin
            fail($sformatf("symbol %0d: the symbol, search state or base at the correlator is unknown", symbols));
        end

        // Tracking starts at the first symbol after the seed cycle
        first_tracking = seed_cycle >= 0 && !tracking && cycle > seed_cycle;
        if (first_tracking) begin
            tracking = 1'b1;
            tracking_symbols = 0;
        end
        if (tracking) begin
            tracking_symbols++;
        end
        symbol_in_tracking = tracking;

        if (searches > 0 && !tracking && seed_cycle < 0) begin
            search_symbols++;
            if (search_symbols == last_pass_symbol()) begin
                last_pass_cycle = cycle;
            end
        end
        if (last_pass_cycle >= 0 && search_gap[searches] < 0 && cycle > last_pass_cycle) begin
            search_gap[searches] = int'(cycle - last_pass_cycle);
            search_next[searches] = cycle;
            if (search_state === STATE_SEARCH) begin
                fail($sformatf("search %0d went on past its symbol %0d", searches, last_pass_symbol()));
            end
        end

        for (int b = 0; b < BINS; b++) begin
            bin_running[b] = b == 0 || running;
            if (!bin_running[b]) begin
                continue;
            end

            // A gated bin's offset register loads at the end of the carrier output's cycle
            if (b == 0) begin
                offset = base_frequency(search_state, search_base);
            end else begin
                offset = (base_frequency(state_history[0], base_history[0]) + b * bin_step) % (1 << 20);
            end
            if (b == 0 && first_tracking) begin
                models[b].track();
            end
            models[b].symbol(carrier_i, carrier_q, symbols & 3, offset, running);
            if (b == 0 && cycle - stop_cycle <= 1) begin
                models[b].forget_phasor();
            end
            if (settings_known) begin
                models[b].correlate(symbols, preamble_length, preamble);
            end else begin
                models[b].metric_known = 1'b0;
            end
        end
        if (!running) begin
            stopped_symbols++;
        end
        last_derotate = cycle;
        symbols++;
        all_symbols++;
    endtask

    task automatic compare_outputs();
        string where;
        int part;
        outputs++;
        search_outputs++;
        part = symbol_in_tracking ? 1 : 0;
        where = symbol_in_tracking ? $sformatf("tracking output %0d (k %0d, gap %0d)", tracking_symbols, search_k[searches],
                                               search_gap[searches])
                                   : $sformatf("output %0d", search_outputs);
        for (int b = 0; b < BINS; b++) begin
            if (!models[b].metric_known) begin
                continue;
            end
            compared[searches][b]++;
            models[b].compared();
            if (models[b].metric > largest[searches][b]) begin
                largest[searches][b] = models[b].metric;
            end
            if (metric[b] !== 12'(models[b].metric)) begin
                mismatches++;
                differing[searches][b][part]++;
                if (differing[searches][b][part] <= 3) begin
                    $error("bin-phase: bin %0d, search %0d (%s), %s: metric %0d, model %0d (head of this symbol %0d %0d%s)",
                           b, searches, search_kind[searches], where, metric[b], models[b].metric,
                           models[b].last_head_i, models[b].last_head_q, bin_running[b] ? "" : ", bin stopped");
                end
            end
        end
    endtask

    // CONTROL.ENABLE low from enable_fall to enable_rise - 1. Within one turn means the low
    // interval starts no earlier than the carrier output and ends by the metric_valid cycle.
    task automatic watch_enable();
        if (control_enable === 1'b0 && enable_previous === 1'b1) begin
            enable_fall = cycle;
        end
        if (control_enable === 1'b1 && enable_previous === 1'b0 && enable_fall >= 0) begin
            enable_rise = cycle;
            stop_seen = 1'b1;
            stop_within_turn = enable_fall >= last_derotate - 1 && cycle <= last_derotate + 27;
        end
        enable_previous = control_enable;
    endtask

    task automatic watch_running();
        if (bins_running === 1'b0 && running_previous === 1'b1) begin
            running_fall = cycle;
        end
        if (cycle == check_running_at) begin
            if (bins_running !== 1'b1) begin
                fail($sformatf("search %0d: bins_running is %b in the cycle after the start", searches, bins_running));
            end else begin
                $display("bin-phase: search %0d: bins_running low in cycle %0d alone", searches, cycle - 1);
            end
        end
        running_previous = bins_running;
    endtask

    // Stimulus
    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        ahb.write(address, data);
        if (ahb.error) begin
            fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
        end
    endtask

    task automatic program_settings();
        write_register(FRAME, 32'(slot_length) << 16 | 32'(preamble_length));
        for (int j = 0; j < 6; j++) begin
            write_register(PREAMBLE0 + 12'(4 * j), preamble[32 * j +: 32]);
        end
        write_register(SEARCH, bin_step);
        write_register(LOCK_TIMEOUT, 32'(lock_timeout));
        write_register(SYNC_TIMEOUT, 32'h0);
        write_register(TIMING_GAINS, TIMING_HELD);
        write_register(COMMIT, 32'h1);
        settings_known = 1'b1;
    endtask

    task automatic wait_outputs(input int count, input string what);
        int target;
        longint limit;
        target = outputs + count;
        limit = cycle + longint'(count + 4) * SYMBOL_CYCLES * 2;
        while (outputs < target && cycle < limit) begin
            @(negedge clk);
        end
        if (outputs < target) begin
            fail($sformatf("%s: %0d of %0d correlator outputs seen", what, count - (target - outputs), count));
        end
    endtask

    task automatic wait_search(input int symbol_limit, input string what);
        int searches_before;
        longint limit;
        searches_before = searches;
        limit = cycle + longint'(symbol_limit) * SYMBOL_CYCLES * 2;
        while (searches == searches_before && cycle < limit) begin
            @(negedge clk);
        end
        if (searches == searches_before) begin
            fail($sformatf("%s: no search start within %0d symbols", what, symbol_limit));
        end
    endtask

    // Waits for the derotate of symbol number count of the current search, or for
    // another search
    task automatic wait_search_symbol(input int count);
        int search;
        search = searches;
        while (searches == search && !(search_symbols >= count && last_derotate == cycle)) begin
            @(cycle_done);
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) begin
            @(cycle_done);
        end
    endtask

    task automatic wait_bridge();
        repeat (40) @(posedge hclk);
        #0.5;
    endtask

    // CONTROL written 0 then 1 with both writes landing in one symbol's turn. The writes are
    // aimed at the next carrier output from this one's timing, and the aim is corrected from
    // where the first write landed, since the AHB crossing's latency depends on the clock phases.
    task automatic restart_within_turn();
        real lead;
        lead = 60.0;
        for (int attempt = 1; attempt <= 8; attempt++) begin
            longint aim;
            real request;

            while (derotate !== 1'b1) begin
                @(negedge clk);
            end
            aim = cycle + SYMBOL_CYCLES + 2;
            request = $realtime + (SYMBOL_CYCLES + 1.5) * CLK_PERIOD - lead;
            #(request - $realtime);
            write_register(CONTROL, 32'h0);
            write_register(CONTROL, 32'h1);
            wait_search(8, "stop and restart within one turn");
            if (search_kind[searches] == "stop and restart within one turn") begin
                $display("bin-phase: stop and restart within one turn reached at attempt %0d", attempt);
                return;
            end
            lead += real'(enable_fall - aim) * CLK_PERIOD;
            wait_outputs(2 * preamble_length, "after a missed stop within one turn");
        end
        fail("no stop and restart within one turn in 8 attempts");
    endtask

    task automatic restart_across_idle();
        write_register(CONTROL, 32'h0);
        wait_outputs(2, "acquisition stopped");
        write_register(CONTROL, 32'h1);
        wait_search(8, "stop and restart across idle cycles");
    endtask

    task automatic core_reset_in_search();
        if (!searching(search_state)) begin
            fail("the core reset is not in mid-search");
        end
        while (derotate !== 1'b1) begin
            @(negedge clk);
        end
        #100.0;
        rst_n = 1'b0;
        #300.0;
        rst_n = 1'b1;
        wait_bridge();
        program_settings();
        write_register(CONTROL, 32'h1);
        wait_search(8, "search after the core reset");
    endtask

    // A 42-cycle gap after the last pass's last symbol
    // With the timing loop held, symbols come eight samples apart. One correction of
    // -0.5 sample, the most the NCO takes, brings the next symbol after seven, and
    // leaves the NCO's fraction as it was. We set the proportional shift to 0 for the
    // one Gardner error that steps that symbol, and make the error large and negative:
    // the signal runs two samples early, boosted to clip, with alternating symbols.
    // A fast ADC clock keeps a backlog in the FIFO, so the core reads the seven
    // samples six cycles apart. The signal then moves back by the samples not slipped.
    localparam int EARLY_SAMPLES = 2;
    localparam real BOOSTED_AMPLITUDE = 1000.0;
    localparam real FAST_ADC_PERIOD = 52.0;
    localparam int GAP_SEARCHES = 40;

    // Best bins of the gap case. The seed rises 31 + N + k cycles after the last pass's
    // last carrier output and the next symbol's derotate 43 cycles after it, so k from
    // 11 - N to 15 puts the seed on every cycle from one before that derotate to past its
    // second step, three cycles after it. At N = 4 the last pass's bins (12 to 15) alone
    // would all seed after the second step.
    localparam int GAP_FIRST_K = 11 - BINS;
    localparam int GAP_LAST_K = 15;
    localparam int SEED_EARLIEST = GAP_FIRST_K + BINS - 12;
    localparam int SEED_LATEST = GAP_LAST_K + BINS - 12;

    longint alternate_first = -1;
    longint alternate_last = -2;
    int     gap_searches [16];
    int     gap_seeds [int];

    function automatic real alternating(input longint transmitted);
        return transmitted % 2 ? -1.0 : 1.0;
    endfunction

    // A symbol made in the source's ring is replaced while its first sample goes out,
    // before the samples that weigh it
    always @(posedge adc_clk) begin
        #1.0;
        if (source.sample % 8 == 1 && source.symbol + 4 >= alternate_first && source.symbol + 4 <= alternate_last) begin
            source.ring_i[(source.symbol + 4) % 16] = alternating(source.symbol + 4);
            source.ring_q[(source.symbol + 4) % 16] = alternating(source.symbol + 4);
        end
    end

    // Moves the signal by whole samples, none across a symbol's first sample, between
    // two samples of the source
    task automatic shift_signal(input int samples);
        do begin
            @(posedge adc_clk);
            #1.0;
        end while (!(source.sample % 8 >= 1 - (samples < 0 ? samples : 0) && source.sample % 8 <= 7 - (samples > 0 ? samples : 0)));
        source.sample = source.sample + samples;
    endtask

    task automatic shorten_last_gap();
        int     search;
        int     last;
        longint newest;
        longint kick_cycle;
        int     slipped;

        search = searches;
        last = last_pass_symbol();

        // The correlator takes the source's symbol four before its newest
        wait_search_symbol(last - 12);
        if (searches != search) begin
            return;
        end
        @(posedge adc_clk);
        #1.0;
        newest = source.symbol;
        alternate_first = newest + 2;
        alternate_last = newest + 9;
        for (longint transmitted = alternate_first; transmitted <= newest + 4; transmitted++) begin
            source.ring_i[transmitted % 16] = alternating(transmitted);
            source.ring_q[transmitted % 16] = alternating(transmitted);
        end
        shift_signal(EARLY_SAMPLES);
        source.amplitude = BOOSTED_AMPLITUDE;

        // The Gardner error formed 9 cycles after symbol n's derotate sets the gap
        // from n + 1 to n + 2. A write lands 6 to 8 cycles after it starts.
        wait_search_symbol(last - 3);
        adc_period = FAST_ADC_PERIOD;
        wait_search_symbol(last - 2);
        wait_cycles(10);
        write_register(TIMING_GAINS, TIMING_KICK);
        wait_search_symbol(last - 1);
        kick_cycle = cycle + 9;
        wait_cycles(10);
        write_register(TIMING_GAINS, TIMING_HELD);
        if (searches != search) begin
            fail($sformatf("search %0d ended before its last pass's last symbol", search));
        end

        while (searches == search && search_gap[search] < 0) begin
            @(cycle_done);
        end
        adc_period = ADC_PERIOD;
        source.amplitude = 200.0;
        alternate_first = -1;
        alternate_last = -2;
        slipped = search_gap[search] == 42 ? 1 : 0;
        $display("bin-phase: search %0d: Gardner error in cycle %0d taken whole, the symbol after the last pass's last %0d cycles on",
                 search, kick_cycle, search_gap[search]);
        if (search_gap[search] != 42 && search_gap[search] != 48) begin
            fail($sformatf("search %0d: the symbol after the last pass's last came %0d cycles on, neither 42 nor 48",
                           search, search_gap[search]));
        end
        shift_signal(slipped - EARLY_SAMPLES);
    endtask

    // Searches in turn aimed at k = GAP_FIRST_K to 15 by the signal's frequency offset, until
    // each has ended once with a 42-cycle gap. The first is the search in progress, and each
    // later one starts on the lock timeout. The search picks the aimed k or a neighbour.
    function automatic int wanted_k();
        for (int k = GAP_FIRST_K; k <= GAP_LAST_K; k++) begin
            if (gap_searches[k] == 0) begin
                return k;
            end
        end
        return -1;
    endfunction

    function automatic real offset_of(input int k);
        return real'(k - 8) * real'(bin_step) / 1048576.0;
    endfunction

    function automatic string seed_against_next(input int search);
        longint offset;
        offset = search_seed[search] - search_next[search];
        if (offset == 0) begin
            return "in that symbol's derotate cycle";
        end
        return $sformatf("%0d cycles %s that symbol's derotate", offset < 0 ? -offset : offset, offset < 0 ? "before" : "after");
    endfunction

    task automatic short_gap_case();
        int wanted;
        wanted = wanted_k();
        for (int attempt = 1; attempt <= GAP_SEARCHES; attempt++) begin
            shorten_last_gap();
            while (seed_cycle < 0) begin
                @(cycle_done);
            end
            $display("bin-phase: search %0d aimed at k %0d ends at k %0d, next symbol %0d cycles after the last pass's last, seed %s",
                     searches, wanted, search_k[searches], search_gap[searches], seed_against_next(searches));
            if (search_gap[searches] == 42 && search_k[searches] >= 0 && search_k[searches] < 16) begin
                gap_searches[search_k[searches]]++;
                if (search_k[searches] >= GAP_FIRST_K) begin
                    gap_seeds[int'(search_seed[searches] - search_next[searches])]++;
                end
            end
            wanted = wanted_k();
            if (wanted < 0) begin
                return;
            end
            source.offset = offset_of(wanted);
            wait_search(lock_timeout + 8, "lock timeout after a search for a 42-cycle gap");
        end
    endtask

    // Runs
    task automatic power_on();
        source.preamble_length = preamble_length;
        source.slot_length = slot_length;
        source.preamble = preamble;
        source.amplitude = 200.0;
        source.noise_on = 1'b0;
        source.timing = 0.37;
        source.phase_deg = 30.0;
        source.offset = 3.4 * real'(bin_step) / 1048576.0;
        source.reconfigure();

        #0.2;
        rst_n = 1'b0;
        adc_rst_n = 1'b0;
        hresetn = 1'b0;
        #300.0;
        rst_n = 1'b1;
        adc_rst_n = 1'b1;
        @(posedge hclk);
        #0.5;
        hresetn = 1'b1;
        wait_bridge();

        // The timing loop is held before the signal starts, so its integral stays at zero
        program_settings();
        source.running = 1'b1;
    endtask

    task automatic full_run();
        power_on();
        wait_outputs(3 * preamble_length, "bins idle after power-on");

        write_register(CONTROL, 32'h1);
        wait_search(8, "search from idle");
        wait_outputs(3 * preamble_length, "search from idle");

        restart_within_turn();
        wait_outputs(3 * preamble_length, "search after a stop within one turn");

        restart_across_idle();
        while (seed_cycle < 0) begin
            @(cycle_done);
        end

        // No lock can come in LOCK_TIMEOUT symbols, since the lock window is 64 symbols or more
        source.offset = offset_of(wanted_k());
        wait_search(lock_timeout + 8, "lock timeout");
        short_gap_case();
        wait_search(lock_timeout + 8, "lock timeout after the searches for a 42-cycle gap");
        wait_outputs(3 * preamble_length, "search after the lock timeout");

        core_reset_in_search();
        wait_outputs(4 * 24 + 3 * preamble_length, "search after the core reset");
    endtask

    // Every entry of every bank of every bin read by enough compared metrics
    localparam int ENTRY_METRICS = 16;

    function automatic bit entries_covered();
        for (int b = 0; b < BINS; b++) begin
            if (models[b].fewest_reached(BANK_DEPTH) < ENTRY_METRICS) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic entries_run();
        longint limit;
        power_on();
        write_register(CONTROL, 32'h1);
        wait_search(8, "search from idle");
        limit = cycle + longint'(4 * 24 + 2 * ENTRY_METRICS) * SYMBOL_CYCLES * 2;
        while (!entries_covered() && cycle < limit) begin
            @(cycle_done);
        end
    endtask

    initial begin
        real time_limit;
        void'($value$plusargs("preamble_length=%d", preamble_length));
        void'($value$plusargs("scenario=%s", scenario));
        for (int m = 0; m < 96; m++) begin
            preamble[2 * m +: 2] = mix64(64'h4249_4E50_4841_5345 + 64'(m))[1:0];
        end
        for (int k = 0; k < 16; k++) begin
            gap_searches[k] = 0;
        end
        $display("bin-phase: N = %0d, P = %0d, S = %0d, %s run", BINS, preamble_length, slot_length, scenario);
        if (BINS < 2 || 16 % BINS != 0) begin
            fail($sformatf("%0d bins do not divide the 16 into passes", BINS));
        end
`ifdef NETLIST
        if (BINS > PROBED_BINS) begin
            fail($sformatf("the netlist probes read %0d bins, not %0d", PROBED_BINS, BINS));
        end
`endif
        if (scenario == "full") begin
            $display("bin-phase: 42-cycle gap planned for k %0d to %0d, seed %0d to %0d cycles from the next symbol's derotate",
                     GAP_FIRST_K, GAP_LAST_K, SEED_EARLIEST, SEED_LATEST);
        end

        fork
            begin
                if (scenario == "entries") begin
                    entries_run();
                end else if (scenario == "full") begin
                    full_run();
                end else begin
                    fail($sformatf("no run named %s", scenario));
                end
            end
            begin
                time_limit = (scenario == "entries" ? 2.0e6 : 200.0e6);
                #(time_limit);
                fail($sformatf("no end after %0.1f ms", time_limit / 1.0e6));
            end
        join_any
        finish_run();
    end

    task automatic finish_run();
        string kinds [$];
        int total;

        kinds = '{"from idle after power-on"};
        if (scenario == "full") begin
            kinds = '{"from idle after power-on", "stop and restart within one turn", "stop and restart across idle cycles",
                      "lock timeout from tracking", "from idle after a core reset in mid-search"};
        end
        foreach (kinds[k]) begin
            bit found;
            found = 1'b0;
            for (int s = 1; s <= searches; s++) begin
                found |= search_kind[s] == kinds[k];
            end
            if (!found) begin
                fail($sformatf("no search started %s", kinds[k]));
            end
        end

        total = 0;
        for (int s = 0; s <= searches; s++) begin
            string counts;
            string ending;
            int outputs_compared;
            outputs_compared = 0;
            counts = "";
            for (int b = 0; b < BINS; b++) begin
                counts = {counts, $sformatf("%sbin %0d: %0d, %0d differ, largest %0d", b == 0 ? "" : "; ", b,
                                            compared[s][b], differing[s][b][0] + differing[s][b][1], largest[s][b])};
                outputs_compared = compared[s][b] > outputs_compared ? compared[s][b] : outputs_compared;
                total += compared[s][b];
                if (s > 0 && compared[s][b] == 0) begin
                    fail($sformatf("search %0d compared no output of bin %0d", s, b));
                end
            end
            ending = search_k[s] < 0 ? "" : $sformatf(", k %0d, gap %0d, seed at %0d", search_k[s], search_gap[s],
                                                       search_seed[s] - search_next[s]);
            $display("bin-phase: search %0d (%s%s): %0d outputs compared (%s)", s, search_kind[s], ending, outputs_compared, counts);
        end
        if (total == 0) begin
            fail("no output compared");
        end

        for (int b = 0; b < BINS; b++) begin
            $display("bin-phase: bin %0d: entries 0 to %0d of every bank read by compared metrics, each entry below %0d by at least %0d",
                     b, models[b].entries_reached() - 1, models[b].entries_reached(), models[b].fewest_reached(models[b].entries_reached()));
        end
        if (scenario == "entries" && !entries_covered()) begin
            fail($sformatf("an entry of a bank was read by fewer than %0d compared metrics", ENTRY_METRICS));
        end

        if (scenario == "full") begin
            string seen;
            seen = "";
            for (int k = GAP_FIRST_K; k <= GAP_LAST_K; k++) begin
                if (gap_searches[k] > 0) begin
                    seen = {seen, $sformatf(" %0d", k)};
                end else begin
                    fail($sformatf("no search with k %0d ended with a symbol 42 cycles after its last pass's last", k));
                end
            end
            $display("bin-phase: k seen with a 42-cycle gap after the last pass's last symbol:%s", seen);

            seen = "";
            for (int offset = SEED_EARLIEST; offset <= SEED_LATEST; offset++) begin
                if (gap_seeds.exists(offset)) begin
                    seen = {seen, $sformatf(" %0d", offset)};
                end else begin
                    fail($sformatf("no search with a 42-cycle gap put its seed %0d cycles from the next symbol's derotate", offset));
                end
            end
            $display("bin-phase: seed against the next symbol's derotate, in cycles:%s", seen);
        end

        if (mismatches > 0) begin
            problems.push_back($sformatf("%0d metrics differ from the model", mismatches));
        end

        $display("bin-phase: %0d symbols, %0d outputs, %0d searches, %0d metric mismatches", all_symbols, outputs, searches, mismatches);
        if (errors == 0 && mismatches == 0) begin
            $display("BENCH PASS");
        end else begin
            foreach (problems[p]) begin
                $display("bin-phase: %s", problems[p]);
            end
            $display("BENCH FAIL");
        end
        $finish;
    endtask

endmodule
