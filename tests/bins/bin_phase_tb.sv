`timescale 1ns/1ps

// Every correlator bin's metric against the bins model, around each kind of search start
module bin_phase_tb;

    import tdmr_tb_pkg::*;
    import tdmr_bins_model_pkg::*;

    localparam int BINS = 2;
    localparam int MAX_SEARCHES = 32;

    // Registers
    localparam logic [11:0] CONTROL = 12'h004;
    localparam logic [11:0] COMMIT = 12'h00C;
    localparam logic [11:0] FRAME = 12'h010;
    localparam logic [11:0] PREAMBLE0 = 12'h040;
    localparam logic [11:0] SEARCH = 12'h068;
    localparam logic [11:0] LOCK_TIMEOUT = 12'h070;
    localparam logic [11:0] SYNC_TIMEOUT = 12'h084;

    // Search states
    localparam logic [2:0] STATE_IDLE = 3'd0;
    localparam logic [2:0] STATE_SEARCH = 3'd1;
    localparam logic [2:0] STATE_SETTLE = 3'd2;
    localparam logic [2:0] STATE_SEED = 3'd3;
    localparam logic [2:0] STATE_TRACK = 3'd4;

    // Settings
    int           preamble_length = 13;
    int           slot_length = 5;
    int unsigned  bin_step = 32'h3555;
    int           lock_timeout = 10;
    logic [191:0] preamble = '0;

    // Clocks
    localparam real CLK_PERIOD = 9.708;
    localparam real ADC_PERIOD = 67.93;
    localparam real HCLK_PERIOD = 20.0;
    localparam int SYMBOL_CYCLES = 56;
    localparam real TIME_LIMIT = 8.0e6;

    logic clk = 1'b0;
    logic adc_clk = 1'b0;
    logic hclk = 1'b0;

    initial begin
        #1.3;
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        #7.1;
        forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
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
    assign metric[0] = dut.u_acquisition.u_correlator.gen_bin[0].u_bin.metric;
    assign metric[1] = dut.u_acquisition.u_correlator.gen_bin[1].u_bin.metric;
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
    string       search_kind [MAX_SEARCHES + 1];
    int          compared [MAX_SEARCHES + 1][BINS];
    int          differing [MAX_SEARCHES + 1][BINS];
    int          largest [MAX_SEARCHES + 1][BINS];

    longint      last_derotate = -1000;
    longint      enable_fall = -1;
    longint      enable_rise = -1;
    logic        enable_previous = 1'b0;
    bit          stop_within_turn = 1'b0;
    bit          stop_seen = 1'b0;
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
            for (int b = 0; b < BINS; b++) begin
                compared[s][b] = 0;
                differing[s][b] = 0;
                largest[s][b] = 0;
            end
        end
    end

    // Core reset: bins restart with phase and phasor at zero and delay lines unknown
    always @(negedge rst_n) begin
        for (int b = 0; b < BINS; b++) begin
            models[b].reset();
        end
        symbols = 0;
        settings_known = 1'b0;
        reset_since_search = 1'b1;
        reset_in_search = searching(state_history[0]);
        if (cycle > 0) begin
            $display("bin-phase: core reset in cycle %0d, search state %0d", cycle, state_history[0]);
        end
    end

    // Samples at the falling edge of clk, where RTL and netlist values have settled
    always @(negedge clk) begin
        cycle++;
        if (rst_n) begin
            watch_enable();
            watch_running();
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
            $finish;
        end
        searches++;
        search_outputs = 0;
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

    task automatic take_symbol();
        bit running;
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
        last_derotate = cycle;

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
            models[b].symbol(carrier_i, carrier_q, symbols & 3, offset, running);
            if (settings_known) begin
                models[b].correlate(symbols, preamble_length, preamble);
            end else begin
                models[b].metric_known = 1'b0;
            end
        end
        if (!running) begin
            stopped_symbols++;
        end
        symbols++;
        all_symbols++;
    endtask

    task automatic compare_outputs();
        outputs++;
        search_outputs++;
        for (int b = 0; b < BINS; b++) begin
            if (!models[b].metric_known) begin
                continue;
            end
            compared[searches][b]++;
            if (models[b].metric > largest[searches][b]) begin
                largest[searches][b] = models[b].metric;
            end
            if (metric[b] !== 12'(models[b].metric)) begin
                mismatches++;
                differing[searches][b]++;
                if (differing[searches][b] <= 3) begin
                    $error("bin-phase: bin %0d, search %0d (%s), output %0d: metric %0d, model %0d (head of this symbol %0d %0d%s)",
                           b, searches, search_kind[searches], search_outputs, metric[b], models[b].metric,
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

    initial begin
        int search_symbols;

        for (int m = 0; m < 96; m++) begin
            preamble[2 * m +: 2] = mix64(64'h4249_4E50_4841_5345 + 64'(m))[1:0];
        end
        search_symbols = 8 * (96 * slot_length + 2 * preamble_length - 1);

        source.preamble_length = preamble_length;
        source.slot_length = slot_length;
        source.preamble = preamble;
        source.amplitude = 200.0;
        source.noise_on = 1'b0;
        source.timing = 0.37;
        source.phase_deg = 30.0;
        source.offset = 3.4 * real'(bin_step) / 1048576.0;
        source.reconfigure();

        // Power-on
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
        program_settings();
        source.running = 1'b1;
        wait_outputs(3 * preamble_length, "bins idle after power-on");

        write_register(CONTROL, 32'h1);
        wait_search(8, "search from idle");
        wait_outputs(3 * preamble_length, "search from idle");

        restart_within_turn();
        wait_outputs(3 * preamble_length, "search after a stop within one turn");

        restart_across_idle();
        wait_outputs(3 * preamble_length, "search after a stop across idle cycles");

        // No lock can come in LOCK_TIMEOUT symbols, since the lock window is 64 symbols or more
        wait_search(search_symbols + 100, "lock timeout");
        wait_outputs(3 * preamble_length, "search after the lock timeout");

        core_reset_in_search();
        wait_outputs(3 * preamble_length, "search after the core reset");

        finish_run();
    end

    initial begin
        #(TIME_LIMIT);
        fail($sformatf("no end after %0.1f ms", TIME_LIMIT / 1.0e6));
        finish_run();
    end

    task automatic finish_run();
        string kinds [5];
        int total;

        kinds = '{"from idle after power-on", "stop and restart within one turn", "stop and restart across idle cycles",
                  "lock timeout from tracking", "from idle after a core reset in mid-search"};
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
            int outputs_compared;
            outputs_compared = 0;
            counts = "";
            for (int b = 0; b < BINS; b++) begin
                counts = {counts, $sformatf("%sbin %0d: %0d, %0d differ, largest %0d", b == 0 ? "" : "; ", b,
                                            compared[s][b], differing[s][b], largest[s][b])};
                outputs_compared = compared[s][b] > outputs_compared ? compared[s][b] : outputs_compared;
                total += compared[s][b];
                if (s > 0 && compared[s][b] == 0) begin
                    fail($sformatf("search %0d compared no output of bin %0d", s, b));
                end
            end
            $display("bin-phase: search %0d (%s): %0d outputs compared (%s)", s, search_kind[s], outputs_compared, counts);
        end
        if (total == 0) begin
            fail("no output compared");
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
