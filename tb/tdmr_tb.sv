`timescale 1ns/1ps

// Correlator bins of the configuration, as the design description defines them
`ifndef TDMR_CORR_BINS
`define TDMR_CORR_BINS 2
`endif

// Self-checking top-level testbench of tdmr
module tdmr_tb;

    import tdmr_tb_pkg::*;
    import tdmr_model_pkg::*;

    // Register map
    localparam logic [11:0] ID                = 12'h000;
    localparam logic [11:0] CONTROL           = 12'h004;
    localparam logic [11:0] STATUS            = 12'h008;
    localparam logic [11:0] COMMIT            = 12'h00C;
    localparam logic [11:0] FRAME             = 12'h010;
    localparam logic [11:0] INTERLEAVE        = 12'h014;
    localparam logic [11:0] QUANT             = 12'h018;
    localparam logic [11:0] CHANNEL0          = 12'h020;
    localparam logic [11:0] PREAMBLE0         = 12'h040;
    localparam logic [11:0] SYNC              = 12'h060;
    localparam logic [11:0] SYNC_WINDOW       = 12'h064;
    localparam logic [11:0] SEARCH            = 12'h068;
    localparam logic [11:0] LOCK              = 12'h06C;
    localparam logic [11:0] LOCK_TIMEOUT      = 12'h070;
    localparam logic [11:0] CARRIER_GAINS     = 12'h074;
    localparam logic [11:0] TIMING_GAINS      = 12'h078;
    localparam logic [11:0] INPUT             = 12'h07C;
    localparam logic [11:0] IQ_CORRECTION     = 12'h080;
    localparam logic [11:0] SYNC_TIMEOUT      = 12'h084;
    localparam logic [11:0] IRQ_STATUS        = 12'h090;
    localparam logic [11:0] IRQ_ENABLE        = 12'h094;
    localparam logic [11:0] OVERRUN_COUNT     = 12'h098;
    localparam logic [11:0] FRAME_COUNT       = 12'h09C;
    localparam logic [11:0] CARRIER_FREQUENCY = 12'h0A0;
    localparam logic [11:0] PEAK              = 12'h0A4;

    localparam logic [31:0] ID_VALUE = 32'h5444_4D52;

    // Scratch register of the reset checks. A live frame setting would not do: a COMMIT that copies
    // a changed preamble register drops sync. LOCK_TIMEOUT acts only while the loop is unlocked.
    localparam logic [11:0] SCRATCH = LOCK_TIMEOUT;

    localparam int IRQ_OVERRUN = 0;
    localparam int IRQ_SYNC_LOST = 3;
    localparam int IRQ_SEARCH_RESTART = 4;

    localparam int LAG = 6;

    localparam int CORR_BINS = `TDMR_CORR_BINS;
    localparam int SEARCH_PASSES = 16 / CORR_BINS;
    localparam int MAX_WORDS = 4096;
    localparam int MAX_EPOCHS = 16;

    // Clocks
    real clk_period = 9.708;
    real adc_period = 67.93;
    real hclk_period = 20.0;

    logic clk = 1'b0;
    logic adc_clk = 1'b0;
    logic hclk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 9.708;
        end
        #1.3;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #7.1;
        forever #(adc_period / 2.0) adc_clk = ~adc_clk;
    end

    // hclk stops low once hclk_running falls, and its first edge on a restart is a rising one.
    // hclk_restart is the edge count while it stands.
    logic   hclk_running = 1'b1;
    longint hclk_restart = -1000;

    initial begin
        #3.7;
        forever begin
            #(hclk_period / 2.0) hclk = ~hclk;
            if (!hclk && !hclk_running) begin
                hclk_restart = ahb.edges;
                wait (hclk_running);
                hclk = 1'b1;
            end
        end
    end

    longint hclk_count = 0;

    always @(posedge hclk) begin
        hclk_count <= hclk_count + 1;
    end

    // Device under test
    logic        rst_n = 1'b1;
    logic        adc_rst_n = 1'b1;
    logic        hresetn = 1'b1;

    // Power-on reset: a falling edge, so that asynchronous resets act from the start
    initial begin
        #0.2;
        rst_n = 1'b0;
        adc_rst_n = 1'b0;
        hresetn = 1'b0;
    end
    logic [9:0]  adc_i;
    logic [9:0]  adc_q;
    logic [31:0] out_data;
    logic        out_valid;
    logic        out_ready = 1'b0;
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
        .out_ready(out_ready),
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

    // Reference drain, LAG cycles behind the device
    logic        model_rst_n;
    logic        model_start = 1'b0;
    logic        model_buffer = 1'b0;
    logic [7:0]  model_active = '0;
    logic [9:0]  model_rows = 10'd1;
    logic [9:0]  model_columns = 10'd1;
    logic [9:0]  model_length = 10'd1;
    logic        model_ready;
    logic        model_valid;
    logic [31:0] model_data;
    logic        model_busy;

    logic        history_valid [LAG];
    logic        history_ready [LAG];
    logic [31:0] history_data [LAG];
    logic        history_reset [LAG];
    logic        history_check [LAG];
    logic        history_compare [LAG];

    initial begin
        for (int i = 0; i < LAG; i++) begin
            history_valid[i] = 1'b0;
            history_ready[i] = 1'b0;
            history_data[i] = '0;
            history_reset[i] = 1'b0;
            history_check[i] = 1'b0;
            history_compare[i] = 1'b1;
        end
    end

    assign model_rst_n = history_reset[LAG-1];
    assign model_ready = history_ready[LAG-1];

    tdmr_drain_model model (
        .clk         (clk),
        .rst_n       (model_rst_n),
        .start       (model_start),
        .start_buffer(model_buffer),
        .active      (model_active),
        .rows        (model_rows),
        .columns     (model_columns),
        .length      (model_length),
        .out_ready   (model_ready),
        .out_valid   (model_valid),
        .out_data    (model_data),
        .busy        (model_busy)
    );

    // Results
    int    failures = 0;
    string test = "workload";

    task automatic fail(input string message);
        failures++;
        if (failures <= 40) begin
            $display("BENCH FAIL %s (at %0.1f us)", message, $realtime / 1000.0);
        end
    endtask

    task automatic note(input string message);
        $display("[%9.2f us] %s", $realtime / 1000.0, message);
    endtask

    // Bench random numbers, independent of the simulator's seed
    logic [63:0] bench_seed = 64'd7;
    logic [63:0] bench_draws = 64'd0;

    function automatic int unsigned draw();
        bench_draws = bench_draws + 1;
        return mix64(bench_seed ^ (bench_draws * 64'h2545_F491_4F6C_DD1D))[31:0];
    endfunction

    function automatic int draw_range(input int low, input int high);
        return low + int'(draw() % (high - low + 1));
    endfunction

    // Register shadow of what the bench wrote, in words
    logic [31:0] shadow [64];
    logic        shadow_known [64];

    // Register tables, indexed by word address; a lookup keeps the inlined accesses small
    localparam int RW_REGISTERS = 29;

    logic [31:0] mask_table [64];
    logic [31:0] reset_table [64];
    logic [11:0] rw_table [RW_REGISTERS];

    task automatic fill_register_tables();
        for (int i = 0; i < 64; i++) begin
            mask_table[i] = 32'h0;
            reset_table[i] = 32'h0;
        end
        mask_table[CONTROL >> 2] = 32'h0000_0001;
        mask_table[FRAME >> 2] = 32'h0FFF_007F;
        mask_table[INTERLEAVE >> 2] = 32'h03FF_03FF;
        mask_table[QUANT >> 2] = 32'h0000_000F;
        mask_table[SYNC >> 2] = 32'h0000_FFFF;
        mask_table[SYNC_WINDOW >> 2] = 32'h000F_07FF;
        mask_table[SEARCH >> 2] = 32'h0000_FFFF;
        mask_table[LOCK >> 2] = 32'h000F_3F3F;
        mask_table[LOCK_TIMEOUT >> 2] = 32'h000F_FFFF;
        mask_table[CARRIER_GAINS >> 2] = 32'h1F1F_1F1F;
        mask_table[TIMING_GAINS >> 2] = 32'h0000_1F1F;
        mask_table[INPUT >> 2] = 32'h0000_000F;
        mask_table[IQ_CORRECTION >> 2] = 32'h03FF_03FF;
        mask_table[SYNC_TIMEOUT >> 2] = 32'h000F_FFFF;
        mask_table[IRQ_ENABLE >> 2] = 32'h0000_001F;
        for (int k = 0; k < 8; k++) begin
            mask_table[(CHANNEL0 >> 2) + k] = 32'h0000_017F;
        end
        for (int j = 0; j < 6; j++) begin
            mask_table[(PREAMBLE0 >> 2) + j] = 32'hFFFF_FFFF;
        end
        reset_table[FRAME >> 2] = 32'h0A00_0060;
        reset_table[INTERLEAVE >> 2] = 32'h0020_0010;
        reset_table[QUANT >> 2] = 32'h0000_0002;
        reset_table[SYNC >> 2] = 32'h0000_01C0;
        reset_table[SYNC_WINDOW >> 2] = 32'h0003_0100;
        reset_table[SEARCH >> 2] = 32'h0000_1555;
        reset_table[LOCK >> 2] = 32'h000A_1518;
        reset_table[LOCK_TIMEOUT >> 2] = 32'h0000_4000;
        reset_table[CARRIER_GAINS >> 2] = 32'h0004_0206;
        reset_table[TIMING_GAINS >> 2] = 32'h0000_0A04;
        reset_table[SYNC_TIMEOUT >> 2] = 32'h0008_0000;

        // Every RW register
        rw_table[0] = CONTROL;
        rw_table[1] = FRAME;
        rw_table[2] = INTERLEAVE;
        rw_table[3] = QUANT;
        rw_table[4] = SYNC;
        rw_table[5] = SYNC_WINDOW;
        rw_table[6] = SEARCH;
        rw_table[7] = LOCK;
        rw_table[8] = LOCK_TIMEOUT;
        rw_table[9] = CARRIER_GAINS;
        rw_table[10] = INPUT;
        rw_table[11] = IQ_CORRECTION;
        rw_table[12] = IRQ_ENABLE;
        rw_table[13] = TIMING_GAINS;
        for (int k = 0; k < 8; k++) begin
            rw_table[14 + k] = CHANNEL0 + 12'(4 * k);
        end
        for (int j = 0; j < 6; j++) begin
            rw_table[22 + j] = PREAMBLE0 + 12'(4 * j);
        end
        rw_table[28] = SYNC_TIMEOUT;
    endtask

    function automatic logic [31:0] field_mask(input logic [11:0] address);
        return mask_table[address[7:2]];
    endfunction

    function automatic logic [31:0] reset_value(input logic [11:0] address);
        return reset_table[address[7:2]];
    endfunction

    function automatic logic [11:0] rw_register(input int index);
        return rw_table[index];
    endfunction

    // Register agent: one process makes every checked access, so that callers stay small
    typedef enum int {OP_WRITE, OP_READ, OP_EXPECT, OP_RESET_VALUES, OP_SHADOW} operation_t;

    logic [31:0] read_value = '0;
    logic        read_error = 1'b0;
    operation_t  operation = OP_READ;
    logic [11:0] operation_address = '0;
    logic [31:0] operation_data = '0;
    string       operation_what = "";
    int          operations = 0;
    int          operations_done = 0;
    int          rw_count = RW_REGISTERS;
    event        operation_posted;
    event        operation_finished;

    task automatic agent(input operation_t code, input logic [11:0] address, input logic [31:0] data, input string what);
        operation = code;
        operation_address = address;
        operation_data = data;
        operation_what = what;
        operations++;
        -> operation_posted;
        while (operations_done != operations) begin
            @(operation_finished);
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        agent(OP_WRITE, address, data, "");
    endtask

    task automatic reg_read(input logic [11:0] address);
        agent(OP_READ, address, 32'h0, "");
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        agent(OP_EXPECT, address, expected, what);
    endtask

    // Every register at its reset value; the shadow then holds the reset values
    task automatic check_reset_values(input string what);
        agent(OP_RESET_VALUES, 12'h0, 32'h0, what);
    endtask

    task automatic check_shadow(input string what);
        agent(OP_SHADOW, 12'h0, 32'h0, what);
    endtask

    task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(posedge hclk);
        if (write) begin
            ahb.write(address, data);
        end else begin
            ahb.read(address);
        end
        read_value = ahb.read_data;
        read_error = ahb.error;
        if (!read_error && (ahb.waits < (write ? 6 : 5) || ahb.waits > (write ? 7 : 6))) begin
            fail($sformatf("%s of 0x%03h held hreadyout low for %0d cycles", write ? "write" : "read", address, ahb.waits));
        end
        if (read_error) begin
            fail($sformatf("%s of 0x%03h ended with ERROR", write ? "write" : "read", address));
        end else if (write && address[11:8] == 4'h0 && field_mask(address) != 0) begin
            shadow[address >> 2] = data & field_mask(address);
            shadow_known[address >> 2] = 1'b1;
        end
    endtask

    task automatic expect_value(input logic [11:0] address, input logic [31:0] expected, input string what);
        access(1'b0, address, 32'h0);
        if (!read_error && read_value !== expected) begin
            fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, read_value, expected));
        end
    endtask

    initial begin
        forever begin
            if (operations == operations_done) begin
                @(operation_posted);
            end
            case (operation)
                OP_WRITE: access(1'b1, operation_address, operation_data);
                OP_READ: access(1'b0, operation_address, 32'h0);
                OP_EXPECT: expect_value(operation_address, operation_data, operation_what);
                OP_RESET_VALUES: begin
                    expect_value(ID, ID_VALUE, operation_what);
                    for (int i = 0; i < rw_count; i++) begin
                        expect_value(rw_register(i), reset_value(rw_register(i)), operation_what);
                    end
                    for (int i = 0; i < 5; i++) begin
                        logic [11:0] address;
                        address = i == 0 ? IRQ_STATUS : i == 1 ? OVERRUN_COUNT : i == 2 ? FRAME_COUNT
                                : i == 3 ? CARRIER_FREQUENCY : PEAK;
                        expect_value(address, 32'h0, operation_what);
                    end
                    access(1'b0, STATUS, 32'h0);
                    if ((read_value & 32'h0000_0C0F) != 0) begin
                        fail($sformatf("%s: STATUS reads 0x%08h after reset", operation_what, read_value));
                    end
                    for (int i = 0; i < 64; i++) begin
                        shadow[i] = reset_value(12'(4 * i));
                        shadow_known[i] = 1'b1;
                    end
                end
                OP_SHADOW: begin
                    for (int i = 0; i < rw_count; i++) begin
                        if (shadow_known[rw_register(i) >> 2]) begin
                            expect_value(rw_register(i), shadow[rw_register(i) >> 2], operation_what);
                        end
                    end
                end
                default: ;
            endcase
            operations_done++;
            -> operation_finished;
        end
    end

    // Run settings
    int          preamble_length = 32;
    int          slot_length = 5;
    int          rows = 1;
    int          columns = 1;
    int          quant_shift = 2;
    logic [7:0]  channel_enable = 8'hFF;
    logic [6:0]  channel_number [8];
    logic [191:0] preamble_pattern = '0;
    int          sync_threshold = 185;
    int          sync_window = 0;
    int          miss_limit = 3;
    int          bin_step = 16'h4000;
    int          lock_on = 26;
    int          lock_off = 22;
    int          lock_window = 7;
    int          lock_timeout = 16384;
    int          sync_timeout = 524288;
    int          carrier_kp = 6;
    int          carrier_ki = 2;
    int          track_kp = 4;
    int          track_ki = 0;
    int          dc_shift = 0;
    logic [31:0] timing_gains = '0;
    int          expected_bin = 8;
    int          run_frames = 6;

    // Preamble symbols that the FRAME field stands for
    function automatic int preamble_symbols();
        return effective_preamble_length(preamble_length);
    endfunction

    function automatic settings_t live_settings();
        settings_t settings;
        settings.preamble_length = 7'(preamble_length);
        settings.slot_length = 12'(slot_length);
        settings.rows = 10'(rows);
        settings.columns = 10'(columns);
        settings.quant_shift = 4'(quant_shift);
        settings.enable = channel_enable;
        for (int k = 0; k < 8; k++) begin
            settings.number[k] = channel_number[k];
        end
        return settings;
    endfunction

    // Settings epochs: epoch e applies to tx frames from epoch_first[e] on
    settings_t epoch_settings [MAX_EPOCHS];
    int        epoch_first [MAX_EPOCHS];
    int        epochs = 0;

    function automatic settings_t frame_settings(input int frame);
        int chosen;
        chosen = 0;
        for (int e = 0; e < epochs; e++) begin
            if (epoch_first[e] <= frame) begin
                chosen = e;
            end
        end
        return epoch_settings[chosen];
    endfunction

    // Tx symbol now leaving the device's matched filter
    function automatic longint arriving_symbol();
        return (source.sample - longint'($rtoi(8.0 * source.timing)) - 40) / 8;
    endfunction

    task automatic program_frame_settings();
        reg_write(FRAME, 32'(slot_length) << 16 | 32'(preamble_length));
        reg_write(INTERLEAVE, 32'(columns) << 16 | 32'(rows));
        reg_write(QUANT, 32'(quant_shift));
        for (int k = 0; k < 8; k++) begin
            reg_write(CHANNEL0 + 12'(4 * k), {23'h0, channel_enable[k], 1'b0, channel_number[k]});
        end
        for (int j = 0; j < 6; j++) begin
            reg_write(PREAMBLE0 + 12'(4 * j), preamble_pattern[32 * j +: 32]);
        end
    endtask

    // COMMIT, and the tx frame from which the copy applies
    task automatic commit(input logic in_sync);
        longint now;
        int first;
        reg_write(COMMIT, 32'h1);
        now = arriving_symbol();
        first = source.frame_of(now) + 1;
        if (in_sync) begin
            if (source.slot_start(first - 1) > now - 16) begin
                first = first - 1;
            end
            if (source.slot_start(first) - now < 16 || now - source.slot_start(first - 1) < 16) begin
                fail("bench: COMMIT issued too close to a frame start to tell its frame");
            end
        end
        if (epochs < MAX_EPOCHS) begin
            epoch_settings[epochs] = live_settings();
            epoch_first[epochs] = in_sync ? first : -1000000;
            epochs++;
        end
        note($sformatf("COMMIT, applies from tx frame %0d", in_sync ? first : -1));
    endtask

    task automatic program_run_settings();
        if (sync_window < 0) begin
            // Shorter than the data of a frame, so the next preamble never falls in it
            sync_window = 96 * slot_length - 16;
        end
        program_frame_settings();
        reg_write(SYNC, 32'(sync_threshold));
        reg_write(SYNC_WINDOW, 32'(miss_limit) << 16 | 32'(sync_window));
        reg_write(SEARCH, 32'(bin_step));
        reg_write(LOCK, 32'(lock_window) << 16 | 32'(lock_off) << 8 | 32'(lock_on));
        reg_write(LOCK_TIMEOUT, 32'(lock_timeout));
        reg_write(SYNC_TIMEOUT, 32'(sync_timeout));
        reg_write(CARRIER_GAINS, 32'(track_ki) << 24 | 32'(track_kp) << 16 | 32'(carrier_ki) << 8 | 32'(carrier_kp));
        reg_write(TIMING_GAINS, timing_gains);
        reg_write(INPUT, 32'(dc_shift));
        reg_write(IQ_CORRECTION, 32'h0);
        reg_write(IRQ_ENABLE, 32'h1F);
        check_shadow("read back after programming");
        epochs = 0;
        commit(1'b0);
    endtask

    // Output ready patterns
    typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_STALLS, READY_ONE} ready_mode_t;
    ready_mode_t ready_mode = READY_HIGH;
    int          ready_hold = 0;

    always @(posedge clk) begin
        case (ready_mode)
            READY_HIGH: out_ready <= 1'b1;
            READY_LOW: out_ready <= 1'b0;
            READY_RANDOM: out_ready <= draw() % 100 >= 35;
            READY_ONE: begin
                out_ready <= 1'b1;
                ready_mode <= READY_LOW;
            end
            READY_STALLS: begin
                if (ready_hold > 0) begin
                    ready_hold <= ready_hold - 1;
                end else if (out_ready) begin
                    out_ready <= 1'b0;
                    ready_hold <= draw_range(0, 5);
                end else begin
                    out_ready <= 1'b1;
                    ready_hold <= draw_range(0, 12);
                end
            end
            default: out_ready <= 1'b1;
        endcase
    end

    // Stream bookkeeping
    logic        in_frame = 1'b0;
    int          frame_words = 0;
    int          frame_expected_words = 0;
    int          frame_index = 0;
    int          last_frame = -1000;
    int          last_drained = -1000;
    logic        content_checked = 1'b0;
    int          frame_faults = 0;
    logic        low_snr = 1'b0;
    int          frames_done = 0;
    int          frames_exact = 0;
    int          frames_unchecked = 0;
    int          frames_missing = 0;
    logic        gaps_allowed = 1'b0;
    int          overrun_expected = 0;
    logic        unchecked_frames [int];
    logic        exact_frames [int];
    logic        drained_frames [int];
    logic [31:0] expected_words [MAX_WORDS];
    logic        previous_valid = 1'b0;
    logic        previous_ready = 1'b0;
    logic [31:0] previous_data = '0;
    int          mismatches = 0;
    longint      cycle = 0;
    longint      frame_first_cycle = 0;
    int          frame_ready_low = 0;
    real         drain_worst = 0.0;
    int          drains_measured = 0;
    logic        span_open = 1'b0;
    longint      span_first_cycle = -1;
    longint      span_last_cycle = -1;
    int          span_frames = 0;
    int          bit_errors = 0;
    int          bits_counted = 0;
    int          blocks_rotated = 0;
    int          blocks_counted = 0;
    int          frame_errors [8][4];
    logic        stream_reset_seen = 1'b0;
    logic        compare_cycles = 1'b1;
    longint      last_word_cycle = -10;

    // Entry of the n-th active entry
    function automatic int nth_active(input logic [7:0] mask, input int n);
        int seen;
        seen = 0;
        for (int k = 0; k < 8; k++) begin
            if (mask[k]) begin
                if (seen == n) begin
                    return k;
                end
                seen++;
            end
        end
        return 0;
    endfunction

    // Expected contents of tx frame j in drain order
    task automatic expect_frame(input int frame, input settings_t settings);
        logic [7:0] active;
        int length;
        int index;
        int last_entry;
        active = active_entries(settings);
        length = words_per_entry(settings);
        last_entry = -1;
        for (int k = 0; k < 8; k++) begin
            if (active[k]) begin
                last_entry = k;
            end
        end
        index = 0;
        for (int k = 0; k < 8; k++) begin
            if (active[k]) begin
                for (int n = 0; n < int'(settings.rows) * int'(settings.columns); n++) begin
                    int word;
                    logic [29:0] soft_bits;
                    word = drain_word(n, settings);
                    for (int t = 0; t < 5; t++) begin
                        soft_bits[6 * t +: 6] = confident_pair(source.data_symbol(frame,
                            int'(settings.number[k]) * int'(settings.slot_length) + 5 * word + t));
                    end
                    if (index < MAX_WORDS) begin
                        expected_words[index] = {k == last_entry && n == int'(settings.rows) * int'(settings.columns) - 1, n == 0, soft_bits};
                    end
                    index++;
                end
            end
        end
        frame_expected_words = index;
    endtask

    // Original-banking contents of tx frame j, for the reference drain
    task automatic load_model(input int frame, input settings_t settings, input logic buffer);
        logic [7:0] active;
        int length;
        active = active_entries(settings);
        length = words_per_entry(settings);
        for (int k = 0; k < 8; k++) begin
            if (active[k]) begin
                for (int word = 0; word < length; word++) begin
                    logic [29:0] soft_bits;
                    for (int t = 0; t < 5; t++) begin
                        soft_bits[6 * t +: 6] = confident_pair(source.data_symbol(frame,
                            int'(settings.number[k]) * int'(settings.slot_length) + 5 * word + t));
                    end
                    model.write_word(int'(buffer), buffer_word(k, word, length), {2'b00, soft_bits});
                end
            end
        end
    endtask

    // Shift in whole symbols between the first word on the output and tx frame j, 99 for none
    function automatic int slip_of(input int frame, input settings_t settings);
        logic [7:0] active;
        int entry;
        logic [29:0] soft_bits;
        active = active_entries(settings);
        entry = nth_active(active, 0);
        for (int shift = -3; shift <= 3; shift++) begin
            for (int t = 0; t < 5; t++) begin
                soft_bits[6 * t +: 6] = confident_pair(source.data_symbol(frame,
                    int'(settings.number[entry]) * int'(settings.slot_length) + t + shift));
            end
            if (soft_bits == out_data[29:0]) begin
                return shift;
            end
        end
        return 99;
    endfunction

    // Frame start: name the tx frame by timing, confirm it by the first word. A frame whose first
    // word follows the last word of the one before without a gap was handed to the drain while
    // those words waited, so its reads are not aligned to its first out_valid: it is named by its
    // first word among the frames since the last one, and checked word by word only.
    task automatic start_frame();
        longint now;
        int position;
        int candidate;
        settings_t settings;
        logic matched;
        logic queued_behind;

        queued_behind = last_word_cycle == cycle - 1;
        // The frame that ended last, or the one about to end where the estimate runs late
        now = arriving_symbol();
        position = source.position_of(now);
        if (position > source.length_of(now) / 2) begin
            candidate = source.frame_of(now);
            position -= source.length_of(now);
        end else begin
            candidate = source.frame_of(now - longint'(position) - 1);
        end
        if (!queued_behind && (position < -24 || position > source.preamble_symbols() + 40)) begin
            fail($sformatf("a drain starts at symbol %0d of a tx frame, not after slot 95", position));
        end
        if (queued_behind && !low_snr) begin
            for (int j = candidate; j > last_frame && j > candidate - 8; j--) begin
                expect_frame(j, frame_settings(j));
                if (frame_expected_words > 0 && out_data[29:0] == expected_words[0][29:0]) begin
                    candidate = j;
                end
            end
            note($sformatf("tx frame %0d follows the last word of the frame before without a gap", candidate));
            // The drain is idle once its last read is issued, so the frame handed over behind the
            // waiting words is the first to end after that
            if (last_frame > -1000 && candidate != last_frame + 1) begin
                fail($sformatf("tx frame %0d is handed to the drain behind tx frame %0d, not tx frame %0d",
                               candidate, last_frame, last_frame + 1));
            end
        end
        settings = frame_settings(candidate);
        expect_frame(candidate, settings);
        matched = frame_expected_words > 0 && out_data[29:0] == expected_words[0][29:0];
        frame_index = candidate;
        content_checked = !low_snr;
        if (unchecked_frames.exists(candidate)) begin
            content_checked = 1'b0;
            if (!low_snr) begin
                int shift;
                shift = slip_of(candidate, settings);
                if (shift == 99) begin
                    note($sformatf("tx frame %0d is not checked; its first word matches no shift of it", candidate));
                end else begin
                    note($sformatf("tx frame %0d is not checked; its first word matches it shifted by %0d symbols", candidate, shift));
                end
                // A symbol from earlier than its place can only come from a sample read twice
                if (shift < 0) begin
                    fail($sformatf("tx frame %0d is delivered %0d symbols late: a stale or repeated sample", candidate, -shift));
                end
            end
        end else if (!low_snr && !matched) begin
            int other;
            other = -1000;
            for (int j = candidate - 6; j <= candidate + 1; j++) begin
                expect_frame(j, frame_settings(j));
                if (frame_expected_words > 0 && out_data[29:0] == expected_words[0][29:0]) begin
                    other = j;
                end
            end
            expect_frame(candidate, settings);
            if (other > -1000) begin
                fail($sformatf("the drain gives tx frame %0d where tx frame %0d had just ended", other, candidate));
            end else begin
                fail($sformatf("first word 0x%08h of the drain is not tx frame %0d's 0x%08h, nor that of a frame near it",
                               out_data, candidate, expected_words[0]));
            end
            content_checked = 1'b0;
        end

        if (last_frame > -1000 && candidate - last_frame - 1 > 0) begin
            if (overrun_expected > 0) begin
                frames_missing += candidate - last_frame - 1;
            end else if (!gaps_allowed) begin
                fail($sformatf("tx frames %0d to %0d never drained", last_frame + 1, candidate - 1));
            end
        end
        if (candidate <= last_frame) begin
            fail($sformatf("tx frame %0d drains again", candidate));
        end
        last_frame = candidate;
        drained_frames[candidate] = 1'b1;

        compare_cycles = !queued_behind;
        if (!queued_behind) begin
            load_model(candidate, settings, model_buffer ^ 1'b1);
            model_buffer <= model_buffer ^ 1'b1;
            model_active <= active_entries(settings);
            model_rows <= settings.rows;
            model_columns <= settings.columns;
            model_length <= 10'(words_per_entry(settings));
            model_start <= 1'b1;
        end
        frame_words = 0;
        frame_faults = 0;
        frame_first_cycle = cycle;
        frame_ready_low = 0;
        for (int k = 0; k < 8; k++) begin
            for (int q = 0; q < 4; q++) begin
                frame_errors[k][q] = 0;
            end
        end
    endtask


    // Hard-decision errors of one word against tx bits turned by q quarter turns
    function automatic int word_errors(input logic [29:0] got, input logic [29:0] sent, input int quarter);
        int errors;
        errors = 0;
        for (int t = 0; t < 5; t++) begin
            logic hard_i;
            logic hard_q;
            logic bit_i;
            logic bit_q;
            logic [1:0] turned;
            hard_i = got[6 * t + 2];
            hard_q = got[6 * t + 5];
            bit_i = sent[6 * t + 2];
            bit_q = sent[6 * t + 5];
            // A quarter turn maps (I, Q) to (-Q, I)
            case (quarter)
                0: turned = {bit_q, bit_i};
                1: turned = {bit_i, ~bit_q};
                2: turned = {~bit_q, ~bit_i};
                default: turned = {~bit_i, bit_q};
            endcase
            errors += int'(hard_i != turned[0]) + int'(hard_q != turned[1]);
        end
        return errors;
    endfunction

    task automatic end_frame();
        settings_t settings;
        logic [7:0] active;
        int entry_words;
        frames_done++;
        last_drained = frame_index;
        if (frame_words != frame_expected_words) begin
            fail($sformatf("tx frame %0d gave %0d words, expected %0d", frame_index, frame_words, frame_expected_words));
            frame_faults++;
        end
        if (content_checked && frame_faults == 0) begin
            frames_exact++;
            exact_frames[frame_index] = 1'b1;
        end else if (!content_checked) begin
            frames_unchecked++;
        end
        if (frame_ready_low == 0 && frame_words > 0) begin
            real per_word;
            per_word = real'(cycle - frame_first_cycle + 1) / real'(frame_words);
            if (per_word > drain_worst) begin
                drain_worst = per_word;
            end
            drains_measured++;
        end
        if (span_open) begin
            if (span_first_cycle < 0) begin
                span_first_cycle = frame_first_cycle;
            end else begin
                span_last_cycle = frame_first_cycle;
                span_frames++;
            end
        end

        // Low Es/N0: count blocks turned by a cycle slip apart
        if (low_snr) begin
            settings = frame_settings(frame_index);
            active = active_entries(settings);
            entry_words = int'(settings.rows) * int'(settings.columns);
            for (int k = 0; k < 8; k++) begin
                if (active[k]) begin
                    int best;
                    best = 0;
                    for (int q = 1; q < 4; q++) begin
                        if (frame_errors[k][q] + 3 < frame_errors[k][best]) begin
                            best = q;
                        end
                    end
                    blocks_counted++;
                    if (best != 0) begin
                        blocks_rotated++;
                    end else begin
                        bit_errors += frame_errors[k][0];
                        bits_counted += 10 * entry_words;
                    end
                end
            end
        end
        if (content_checked && frame_faults > 0) begin
            note($sformatf("tx frame %0d drained: %0d words, %0d of them wrong", frame_index, frame_words, frame_faults));
        end else if (content_checked) begin
            note($sformatf("tx frame %0d drained: %0d words, contents exact", frame_index, frame_words));
        end else begin
            note($sformatf("tx frame %0d drained: %0d words, contents not checked", frame_index, frame_words));
        end
    endtask

    // Stream monitor, on the values of the cycle before each edge
    always @(posedge clk) begin
        cycle <= cycle + 1;
        model_start <= 1'b0;

        if (rst_n) begin
            // Protocol
            if (previous_valid && !previous_ready && stream_reset_seen == 1'b0) begin
                if (!out_valid) begin
                    fail("out_valid falls without a transfer");
                end else if (out_data !== previous_data) begin
                    fail("out_data changes while out_valid waits for out_ready");
                end
            end
            if (out_valid === 1'bx || (out_valid && ^out_data === 1'bx)) begin
                fail("out_valid or out_data unknown");
            end

            // Frames
            if (out_valid && !in_frame) begin
                in_frame = 1'b1;
                start_frame();
            end
            if (in_frame && !out_ready) begin
                frame_ready_low++;
            end
            if (out_valid && out_ready && ahb.trace) begin
                $display("TRACE OUT cycle %0d 0x%08h", cycle, out_data);
            end
            if (out_valid && out_ready && in_frame) begin
                if (frame_words < frame_expected_words) begin
                    logic [31:0] expected;
                    expected = expected_words[frame_words];
                    if (out_data[31:30] != expected[31:30]) begin
                        fail($sformatf("tx frame %0d word %0d flags %b, expected %b", frame_index, frame_words, out_data[31:30], expected[31:30]));
                        frame_faults++;
                    end else if (content_checked && out_data[29:0] != expected[29:0]) begin
                        fail($sformatf("tx frame %0d word %0d is 0x%08h, expected 0x%08h", frame_index, frame_words, out_data, expected));
                        frame_faults++;
                    end
                    if (low_snr) begin
                        int k;
                        k = nth_active(active_entries(frame_settings(frame_index)),
                                       frame_words / (int'(frame_settings(frame_index).rows) * int'(frame_settings(frame_index).columns)));
                        for (int q = 0; q < 4; q++) begin
                            frame_errors[k][q] += word_errors(out_data[29:0], expected[29:0], q);
                        end
                    end
                end
                frame_words++;
                if (out_data[31]) begin
                    in_frame = 1'b0;
                    last_word_cycle = cycle;
                    end_frame();
                end
            end
        end else begin
            // From a random start the reset flops act at the first clock edge, so the first is not judged
            if (out_valid !== 1'b0 && cycle > 1) begin
                fail("out_valid is not low during a core reset");
            end
            if (in_frame) begin
                note($sformatf("tx frame %0d cut by a core reset after %0d words", frame_index, frame_words));
            end
            in_frame = 1'b0;
        end
        stream_reset_seen = !rst_n;
        previous_valid = out_valid && rst_n;
        previous_ready = out_ready;
        previous_data = out_data;

        // History, written after the frame logic so that a frame's first word carries its own check flag
        for (int i = LAG - 1; i > 0; i--) begin
            history_valid[i] <= history_valid[i - 1];
            history_ready[i] <= history_ready[i - 1];
            history_data[i] <= history_data[i - 1];
            history_reset[i] <= history_reset[i - 1];
            history_check[i] <= history_check[i - 1];
            history_compare[i] <= history_compare[i - 1];
        end
        history_valid[0] <= out_valid;
        history_ready[0] <= out_ready;
        history_data[0] <= out_data;
        history_reset[0] <= rst_n;
        history_check[0] <= content_checked;
        history_compare[0] <= compare_cycles;

        // Cycle comparison with the reference drain
        if (history_reset[LAG-1] && model_rst_n && history_compare[LAG-1]) begin
            if (model_valid !== history_valid[LAG-1]) begin
                mismatches++;
                if (mismatches <= 12) begin
                    fail($sformatf("out_valid is %b, the original banking gives %b (device cycle %0d)",
                                   history_valid[LAG-1], model_valid, cycle - LAG - 1));
                end
            end else if (model_valid) begin
                logic [31:0] mask;
                mask = history_check[LAG-1] ? 32'hFFFF_FFFF : 32'hC000_0000;
                if (((model_data ^ history_data[LAG-1]) & mask) != 0) begin
                    mismatches++;
                    if (mismatches <= 12) begin
                        fail($sformatf("out_data is 0x%08h, the original banking gives 0x%08h (device cycle %0d)",
                                       history_data[LAG-1], model_data, cycle - LAG - 1));
                    end
                end
            end
        end
    end

    always @(negedge rst_n) begin
        #0.5;
        if (out_valid !== 1'b0 && $realtime > 100.0) begin
            fail("out_valid stays high after rst_n falls");
        end
    end

    // AHB slave outputs in every hclk cycle, taken at the falling edge like the master does
    logic        read_data_phase = 1'b0;
    logic [31:0] hrdata_held = '0;
    int          hrdata_reports = 0;

    always @(negedge hclk) begin
        if (!hresetn) begin
            read_data_phase = 1'b0;
            hrdata_held = '0;
            if (irq !== 1'b0 || hreadyout !== 1'b1 || hresp !== 1'b0) begin
                fail($sformatf("slave outputs during hresetn: irq %b, hreadyout %b, hresp %b", irq, hreadyout, hresp));
            end
        end else if (read_data_phase && hreadyout && !hresp) begin
            hrdata_held = hrdata;
        end
        if (hrdata !== hrdata_held && hrdata_reports < 4) begin
            hrdata_reports++;
            fail($sformatf("hrdata is 0x%08h outside a read's last cycle, not 0x%08h from the last OKAY read or hresetn",
                           hrdata, hrdata_held));
        end
    end

    // A data phase starts at each edge that ends a cycle with hreadyout high
    always @(posedge hclk) begin
        if (hresetn && hreadyout) begin
            read_data_phase = hsel && htrans[1] && !hwrite;
        end
    end

    // The reset of the hclk domain is asserted asynchronously, so the slave and irq are at rest at once
    always @(negedge hresetn) begin
        #0.5;
        if ($realtime > 100.0 && (irq !== 1'b0 || hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)) begin
            fail($sformatf("half a nanosecond after hresetn falls: irq %b, hreadyout %b, hresp %b, hrdata 0x%08h",
                           irq, hreadyout, hresp, hrdata));
        end
    end

    // Clock and sample counts for the figures
    longint clk_count = 0;
    longint adc_count = 0;
    logic   measuring = 1'b0;

    always @(posedge clk) begin
        if (measuring) begin
            clk_count <= clk_count + 1;
        end
    end

    always @(posedge adc_clk) begin
        if (measuring) begin
            adc_count <= adc_count + 1;
        end
    end

    // Status polling
    logic [31:0] status = '0;

    function automatic int sync_state(input logic [31:0] value);
        return int'(value[2:1]);
    endfunction

    task automatic read_status();
        reg_read(STATUS);
        status = read_value;
    endtask

    // Poll until locked and in sync, then check the search result
    task automatic wait_sync(input real limit_us, input logic check_bin = 1'b1);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        forever begin
            read_status();
            if (status[0] && sync_state(status) == 3) begin
                break;
            end
            if ($realtime > deadline) begin
                fail($sformatf("no lock and sync within %0.0f us (STATUS 0x%08h)", limit_us, status));
                return;
            end
            ahb.idle(100);
        end
        reg_read(PEAK);
        note($sformatf("in sync: STATUS 0x%08h, best bin %0d, ambiguity %0d, peak metric %0d",
                       status, status[7:4], status[9:8], read_value));
        if (!low_snr && int'(read_value) < sync_threshold) begin
            fail($sformatf("PEAK %0d in sync, below SYNC_THRESHOLD %0d", read_value, sync_threshold));
        end
        // M = |Re C| + |Im C| varies by up to a factor of 1.41 with the phase of C, so the
        // neighbour of the nearest bin can seed the loop
        if (check_bin && (int'(status[7:4]) > expected_bin + 1 || int'(status[7:4]) < expected_bin - 1)) begin
            fail($sformatf("search seeded bin %0d, the signal is in bin %0d", status[7:4], expected_bin));
        end else if (check_bin && int'(status[7:4]) != expected_bin) begin
            note($sformatf("search seeded bin %0d, next to bin %0d of the signal", status[7:4], expected_bin));
        end

        // In lock the frequency word follows the offset; at high Es/N0 its jitter is well under a bin
        if (!low_snr) begin
            int frequency;
            int wanted;
            reg_read(CARRIER_FREQUENCY);
            frequency = int'({{12{read_value[19]}}, read_value[19:0]});
            wanted = $rtoi(source.offset * 1048576.0);
            if (frequency - wanted > bin_step / 8 || wanted - frequency > bin_step / 8) begin
                fail($sformatf("CARRIER_FREQUENCY %0d in lock, the offset is %0d", frequency, wanted));
            end
        end
    endtask

    task automatic wait_frames(input int count, input real limit_us);
        int target;
        real deadline;
        target = frames_done + count;
        deadline = $realtime + limit_us * 1000.0;
        while (frames_done < target) begin
            if ($realtime > deadline) begin
                fail($sformatf("only %0d of %0d frames drained within %0.0f us", count - (target - frames_done), count, limit_us));
                return;
            end
            ahb.idle(50);
        end
    endtask

    // Poll IRQ_STATUS for an event, then clear it
    task automatic wait_irq_status(input int bit_index, input real limit_us, input string what);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        forever begin
            reg_read(IRQ_STATUS);
            if (read_value[bit_index]) begin
                break;
            end
            if ($realtime > deadline) begin
                fail($sformatf("%s not seen within %0.0f us", what, limit_us));
                break;
            end
            ahb.idle(200);
        end
        reg_write(IRQ_STATUS, 32'(1) << bit_index);
    endtask

    task automatic wait_drain_idle();
        repeat (200) begin
            @(posedge clk);
            if (!in_frame && !model_busy && !out_valid) begin
                break;
            end
        end
        repeat (LAG + 4) @(posedge clk);
    endtask

    // Power-on release. rst_n and adc_rst_n rise at 300 ns. hresetn rises 0.5 ns after an hclk
    // edge: with them (0), after 80 ns while the core is still in reset (1), or 80 ns after the
    // core has left reset (2). The first access is at the first hclk edge after hresetn rises.
    int power_on = 0;

    task automatic release_resets();
        fork
            begin
                #300.0;
                adc_rst_n = 1'b1;
                rst_n = 1'b1;
                wait_core_out_of_reset();
            end
            begin
                case (power_on)
                    1: #(4.0 * hclk_period - 0.5);
                    2: begin
                        #300.0;
                        wait_core_out_of_reset();
                        #(4.0 * hclk_period);
                    end
                    default: #299.5;
                endcase
                @(posedge hclk);
                #0.5;
                hresetn = 1'b1;
                after_reset("power-on reset", 1'b1, 32'h000B_0000);
                check_first_edge("power-on reset", host_reset_end + 1);
            end
        join
        reg_write(SCRATCH, reset_value(SCRATCH));
    endtask

    // Start of a run: settings, COMMIT, and ENABLE with a preamble across the first bin change
    typedef enum int {ACROSS_BIN_CHANGE, SOON_AFTER_LOCK} placement_t;

    realtime enable_time = 0.0;

    task automatic start_up(input placement_t placement = SOON_AFTER_LOCK);
        longint now;
        int pass;
        reg_read(TIMING_GAINS);
        timing_gains = read_value;
        program_run_settings();
        source.reconfigure();
        @(posedge hclk);
        ahb.write(CONTROL, 32'h1);
        enable_time = $realtime;
        shadow[CONTROL >> 2] = 32'h1;
        now = arriving_symbol();
        pass = source.frame_length() + preamble_symbols() - 1;
        if (placement == ACROSS_BIN_CHANGE) begin
            // Pass 0 starts now, and pass 1 a frame and P - 1 symbols later, in the middle of a preamble
            source.place(now + longint'(pass) - longint'(preamble_symbols() / 2) - longint'(source.frame_length()));
        end else begin
            // A preamble ends a little after the lock that follows the last pass, to save a frame
            source.place(now + SEARCH_PASSES * longint'(pass) + longint'(3 << lock_window) - longint'(preamble_symbols())
                         - SEARCH_PASSES * longint'(source.frame_length()));
        end
        measuring = 1'b1;
        note($sformatf("ENABLE at tx symbol %0d, frame origin %0d, frame %0d symbols", now, source.origin, source.frame_length()));
    endtask

    // Default settings of a high-SNR run
    task automatic default_settings();
        preamble_length = 32;
        slot_length = 5;
        rows = 1;
        columns = 1;
        channel_enable = 8'hFF;
        channel_number[0] = 7'd40;
        channel_number[1] = 7'd7;
        channel_number[2] = 7'd95;
        channel_number[3] = 7'd12;
        channel_number[4] = 7'd0;
        channel_number[5] = 7'd55;
        channel_number[6] = 7'd63;
        channel_number[7] = 7'd31;
        for (int m = 0; m < 96; m++) begin
            preamble_pattern[2 * m +: 2] = mix64(64'h5052_4541_4D42_4C45 + 64'(m))[1:0];
        end
        sync_threshold = 185;
        sync_window = -1;
        miss_limit = 3;
        bin_step = 32'h4000;
        lock_on = 24;
        lock_off = 21;
        lock_window = 7;
        lock_timeout = 16384;
        carrier_kp = 6;
        carrier_ki = 2;
        track_kp = 4;
        track_ki = 0;
        dc_shift = 0;
        quant_shift = 2;
        source.amplitude = 200.0;
        source.es_n0_db = 30.0;
        source.noise_on = 1'b1;
        source.signal_on = 1'b1;
        source.timing = 0.37;
        source.phase_deg = real'(draw_range(0, 359));
        random_offset(1, 14);
    endtask

    // A random offset within a quarter of a bin from the centre of a random bin; the draws are
    // made one by one, since the order in which a call's arguments are evaluated is not fixed
    task automatic random_offset(input int low, input int high);
        int bin;
        int hundredths;
        bin = draw_range(low, high);
        hundredths = draw_range(-25, 25);
        set_offset(real'(hundredths) / 100.0, bin);
    endtask

    // Carrier offset as a fraction of a bin away from bin k
    task automatic set_offset(input real fraction, input int bin = 9);
        source.offset = (real'(bin - 8) + fraction) * real'(bin_step) / 1048576.0;
        expected_bin = bin;
    endtask

    task automatic copy_source_frame();
        source.preamble_length = preamble_length;
        source.slot_length = slot_length;
        source.preamble = preamble_pattern;
    endtask

    // Final checks and figures
    task automatic finish_run();
        wait_drain_idle();
        reg_read(FRAME_COUNT);
        note($sformatf("FRAME_COUNT %0d, frames seen %0d (%0d exact, %0d not checked), mismatches with the original banking %0d",
                       read_value, frames_done, frames_exact, frames_unchecked, mismatches));
        if (ahb.protocol_errors > 0) begin
            fail("AHB protocol errors seen");
        end
        if (source.clipped > 0) begin
            note($sformatf("%0d ADC samples clipped", source.clipped));
        end
    endtask

    // Search length from the end of the ENABLE write to the first STATUS read with SEARCHING low.
    // The search waits up to a symbol for its first correlator output, and the seed and the reads
    // add a fraction of one, so it may measure up to 3 symbols over 16/N passes. It measures short
    // only by the little that the write takes after the core has taken it.
    localparam real SEARCH_EARLY = 1.0;
    localparam real SEARCH_LATE = 3.0;

    logic search_measured = 1'b0;
    real  search_symbols = 0.0;
    int   search_passes = 0;

    task automatic measure_search();
        real    pass_symbols;
        real    expected;
        real    elapsed;
        longint arrived;
        pass_symbols = real'(source.frame_length() + preamble_symbols() - 1);
        expected = real'(SEARCH_PASSES) * pass_symbols;
        poll_status(32'h8, 32'h8, 4.0 * symbol_us(), "SEARCHING after ENABLE", arrived);

        // STATUS every 2 us until 32 symbols before the expected end, then back to back
        forever begin
            read_status();
            elapsed = ($realtime - enable_time) / (1000.0 * symbol_us());
            if (!status[3] || elapsed > expected - 32.0) begin
                break;
            end
            ahb.idle(100);
        end
        if (status[3]) begin
            poll_status(32'h8, 32'h0, (pass_symbols + 32.0) * symbol_us(), "the end of the search", arrived);
        end

        search_symbols = ($realtime - enable_time) / (1000.0 * symbol_us());
        search_passes = $rtoi(search_symbols / pass_symbols + 0.5);
        search_measured = 1'b1;
        note($sformatf("search of %0.1f symbols (%0.3f ms), %0d passes of %0.0f symbols with %0d bins",
                       search_symbols, search_symbols * symbol_us() / 1000.0, search_passes, pass_symbols, CORR_BINS));
        if (search_symbols < expected - SEARCH_EARLY || search_symbols > expected + SEARCH_LATE) begin
            fail($sformatf("the search takes %0.1f symbols, %0d passes of a frame and P - 1 take %0.0f (%0.0f under to %0.0f over)",
                           search_symbols, SEARCH_PASSES, expected, SEARCH_EARLY, SEARCH_LATE));
        end
    endtask

    task automatic print_figures();
        if (search_measured) begin
            $display("FIGURE search_passes %0d", search_passes);
            $display("FIGURE search_symbols %0.1f", search_symbols);
        end
        if (adc_count > 0) begin
            $display("FIGURE sample_cycles %0.4f", real'(clk_count) / real'(adc_count));
        end
        if (span_frames > 0) begin
            $display("FIGURE symbol_cycles %0.3f", real'(span_last_cycle - span_first_cycle)
                     / (real'(span_frames) * real'(source.frame_length())));
        end
        if (drains_measured > 0) begin
            $display("FIGURE drain_cycles_per_word %0.3f", drain_worst);
        end
    endtask

    task automatic finish();
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d checks failed", failures);
        end
        $finish;
    endtask

    // A domain leaves reset on the second rising edge of its clock after its pin rises
    task automatic wait_core_out_of_reset();
        repeat (2) @(posedge clk);
    endtask

    // Reset timeline in hclk edges, as counted by the master. While rst_n is low the core reset
    // has no end yet.
    localparam longint NEVER = 64'd1 << 40;

    longint core_reset_begin = -1000;
    longint core_reset_end = -1000;
    longint host_reset_end = -1000;
    logic   core_domain_reset = 1'b0;

    always @(negedge rst_n) begin
        core_reset_begin = ahb.edges;
        core_reset_end = NEVER;
        core_domain_reset = 1'b1;
    end

    always @(posedge rst_n) begin
        wait_core_out_of_reset();
        if (rst_n) begin
            core_reset_end = ahb.edges;
            core_domain_reset = 1'b0;
        end
    end

    always @(posedge hresetn) begin
        host_reset_end = ahb.edges;
    end

    // The slave's view of the core reset: a two-stage synchronizer on hclk, held at "out of
    // reset" until the hclk domain leaves reset at the second edge after hresetn rises. It
    // keeps its value while hclk is stopped. The view after each edge is kept by edge number.
    localparam int VIEW_EDGES = 4096;

    logic [1:0] core_view = 2'b11;
    int         host_settle = 0;
    logic       view_shows_reset [VIEW_EDGES];

    initial begin
        for (int i = 0; i < VIEW_EDGES; i++) begin
            view_shows_reset[i] = 1'b0;
        end
    end

    always @(posedge hclk) begin
        logic core_running;
        core_running = !core_domain_reset;
        #0.1;
        if (!hresetn) begin
            host_settle = 0;
            core_view = 2'b11;
        end else if (host_settle < 2) begin
            host_settle++;
            core_view = 2'b11;
        end else begin
            core_view = {core_view[0], core_running};
        end
        view_shows_reset[ahb.edges % VIEW_EDGES] = !core_view[1];
    end

    // A core reset met while hclk was stopped
    logic   reset_while_stopped = 1'b0;

    always @(negedge rst_n) begin
        if (!hclk_running) begin
            reset_while_stopped = 1'b1;
        end
    end

    always @(negedge hclk_running) begin
        reset_while_stopped = 1'b0;
    end

    function automatic logic shows_reset(input longint edge_number);
        return view_shows_reset[edge_number % VIEW_EDGES];
    endfunction

    // Answer to a transfer near a reset. The slave answers ERROR at once while its view shows
    // the core in reset; where the view changes at the address phase's edge either answer is
    // taken. With hclk running the view shows the reset from the second edge after rst_n falls
    // to the third after the core reset ends. A transfer under way when the view turns to reset
    // may end in ERROR too, and one that waits from the first edges after hresetn with the core
    // in reset gets ERROR from the fifth edge. After hclk restarts over a core reset, a transfer
    // at the first two edges may end in ERROR. Any other transfer ends OKAY, at the latest a
    // handshake after the 16th edge that follows the end of the last reset.
    function automatic string judge_response(input logic write, input longint address_edge,
                                             input longint end_edge, input logic error);
        logic seen_before;
        logic seen_after;
        logic turned;
        logic restarted;
        longint ready_edge;
        longint last_edge;
        seen_before = shows_reset(address_edge - 1);
        seen_after = shows_reset(address_edge);
        turned = 1'b0;
        for (int k = 1; k <= int'(end_edge - address_edge) && k < 200; k++) begin
            if (shows_reset(address_edge + k) && !shows_reset(address_edge + k - 1)) begin
                turned = 1'b1;
            end
        end
        restarted = reset_while_stopped && address_edge > hclk_restart && address_edge <= hclk_restart + 2;
        if (error && !seen_before && !seen_after && !turned && !restarted) begin
            return "ends in ERROR, though the slave's view of the core reset shows it out of reset";
        end
        if (seen_before && seen_after && !error) begin
            return "ends OKAY while the slave sees the core in reset";
        end
        if (seen_before && seen_after && end_edge != address_edge + 2) begin
            return $sformatf("gets its ERROR %0d edges after the address phase, not at once", end_edge - address_edge);
        end
        if (address_edge > host_reset_end && address_edge <= host_reset_end + 4 && shows_reset(host_reset_end + 4)
            && (!error || end_edge != host_reset_end + 7)) begin
            return $sformatf("waits from the first edges after hresetn with the core in reset and ends %s at edge %0d, not in ERROR at edge %0d",
                             error ? "in ERROR" : "OKAY", end_edge - host_reset_end, 7);
        end
        if (!error) begin
            ready_edge = (core_reset_end > host_reset_end ? core_reset_end : host_reset_end) + 16;
            last_edge = (address_edge > ready_edge ? address_edge : ready_edge) + (write ? 8 : 7);
            if (end_edge > last_edge) begin
                return $sformatf("ends OKAY at edge %0d, later than edge %0d", end_edge, last_edge);
            end
        end
        return "";
    endfunction

    // One transfer at the next hclk edge, judged against the reset timeline
    logic [31:0] after_value = '0;
    logic        after_error = 1'b0;

    string after_trace = "";
    longint after_first_edge = -1;

    task automatic judged_transfer(input string what, input logic write, input logic [31:0] data);
        string verdict;
        string kind;
        longint core_begin;
        longint host_end;
        kind = "read";
        if (write) begin
            kind = "write";
        end
        ahb.transfer(write, SCRATCH, data);
        if (after_first_edge < 0) begin
            after_first_edge = ahb.address_edge;
        end
        after_value = ahb.read_data;
        after_error = ahb.error;
        core_begin = core_reset_begin;
        host_end = host_reset_end;
        verdict = judge_response(write, ahb.address_edge, ahb.end_edge, ahb.error);
        after_trace = {after_trace, $sformatf(" %s%0d-%0d%s", write ? "W" : "R", ahb.address_edge - host_end,
                                              ahb.end_edge - host_end, ahb.error ? "E" : "")};
        if (verdict != "") begin
            fail($sformatf("%s: a %s of LOCK_TIMEOUT at hclk edge %0d after hresetn and %0d after the core reset began %s",
                           what, kind, ahb.address_edge - host_end, ahb.address_edge - core_begin,
                           verdict));
        end
    endtask

    // First accesses after a reset, from the next hclk edge on, each at the edge after the one
    // before: a read of SCRATCH (unless write_first), a write of a fresh value repeated until it
    // ends OKAY with reads after each ERROR, its read-back, and another read 30 cycles later.
    // A write that got ERROR at once must leave no trace.
    logic [31:0] after_read_value = '0;
    logic        after_read_done = 1'b0;

    task automatic after_reset(input string what, input logic write_first, input logic [31:0] fresh);
        logic [31:0] value;
        logic [31:0] traceless [$];
        longint first_edge;
        int attempts;
        while (ahb.requests != ahb.served) begin
            @(ahb.finished);
        end
        first_edge = ahb.edges + 1;
        after_first_edge = -1;
        after_trace = "";
        after_read_done = 1'b0;
        traceless.delete();
        attempts = 0;
        if (!write_first) begin
            do begin
                judged_transfer(what, 1'b0, 32'h0);
                attempts++;
            end while (after_error && attempts < 40);
            after_read_value = after_value;
            after_read_done = !after_error;
        end
        forever begin
            value = fresh + 32'(attempts);
            judged_transfer(what, 1'b1, value);
            attempts++;
            if (!after_error || attempts >= 40) begin
                break;
            end
            if (ahb.address_edge >= core_reset_begin + 2) begin
                traceless.push_back(value);
            end
            do begin
                judged_transfer(what, 1'b0, 32'h0);
                attempts++;
            end while (after_error && attempts < 40);
            if (!after_read_done) begin
                after_read_value = after_value;
                after_read_done = !after_error;
            end
            foreach (traceless[i]) begin
                if (after_value === traceless[i]) begin
                    fail($sformatf("%s: a write of 0x%08h that ended in ERROR at once was done", what, traceless[i]));
                end
            end
        end
        if (after_error) begin
            fail($sformatf("%s: no write ends OKAY in %0d transfers", what, attempts));
            return;
        end
        judged_transfer(what, 1'b0, 32'h0);
        if (after_error || after_value !== value) begin
            fail($sformatf("%s: LOCK_TIMEOUT reads 0x%08h right after a write of 0x%08h ended OKAY", what, after_value, value));
        end
        ahb.idle(30);
        judged_transfer(what, 1'b0, 32'h0);
        if (after_error || after_value !== value) begin
            fail($sformatf("%s: LOCK_TIMEOUT reads 0x%08h 30 cycles after a write of 0x%08h", what, after_value, value));
        end
        note($sformatf("%s: hclk edges of the transfers from hresetn:%s; the core reset from %0d to %0d", what,
                       after_trace, core_reset_begin - host_reset_end, core_reset_end - host_reset_end));
        shadow[SCRATCH >> 2] = value;
    endtask

    // The bench's own timing: the first access after a reset has its address phase where meant
    task automatic check_first_edge(input string what, input longint expected);
        if (after_first_edge != expected) begin
            fail($sformatf("bench: %s: the first transfer's address phase is at hclk edge %0d, not %0d",
                           what, after_first_edge, expected));
        end
    endtask

    // Resets at their minimum lengths. hresetn rises 0.5 ns after an hclk edge, at least 80 ns
    // after it fell, and the first accesses start at the next edge; without hresetn they start
    // when the last reset ends. Returns when every domain has left reset and the accesses are done.
    task automatic reset_pulse(input logic core, input logic adc, input logic host, input string what,
                               input logic write_first, input logic [31:0] fresh, input real adc_low_ns = 0.0);
        if (core) rst_n = 1'b0;
        if (adc) adc_rst_n = 1'b0;
        if (host) hresetn = 1'b0;
        fork
            if (core) begin
                #(4.0 * adc_period);
                rst_n = 1'b1;
                wait_core_out_of_reset();
            end
            if (adc) begin
                #(adc_low_ns > 0.0 ? adc_low_ns : 4.0 * adc_period);
                adc_rst_n = 1'b1;
                repeat (2) @(posedge adc_clk);
            end
            if (host) begin
                #(4.0 * hclk_period - 0.5);
                @(posedge hclk);
                #0.5;
                hresetn = 1'b1;
                after_reset(what, write_first, fresh);
                check_first_edge(what, host_reset_end + 1);
            end
        join
        if (!host) begin
            after_reset(what, write_first, fresh);
        end
    endtask

    // A transfer that a reset meets in one of its cycles, and the accesses after it. The first
    // access after the reset is a read on even steps and a write on odd ones.
    task automatic sweep_resets(input logic core, input logic adc, input logic host, input int steps, input string what);
        logic [31:0] old_value;
        logic [31:0] new_value;
        for (int step = 0; step < steps; step++) begin
            logic pending_error;
            string name;
            old_value = 32'h000A_5000 | 32'(step);
            new_value = 32'h0005_A000 | 32'(step);
            name = $sformatf("%s sweep step %0d", what, step);
            reg_write(SCRATCH, old_value);
            @(posedge hclk);
            fork
                begin
                    ahb.write(SCRATCH, new_value);
                    pending_error = ahb.error;
                end
                begin
                    #(real'(step) * hclk_period / 2.0 + 1.0);
                    reset_pulse(core, adc, host, name, step % 2 == 1, 32'h000C_3000 | 32'(step << 4));
                end
            join
            note($sformatf("%s: the write it met ended %s", name, pending_error ? "in ERROR" : "OKAY"));
            if (step % 2 == 0) begin
                if (core) begin
                    if (after_read_value !== reset_value(SCRATCH)) begin
                        fail($sformatf("%s: LOCK_TIMEOUT reads 0x%08h after rst_n", name, after_read_value));
                    end
                end else if (!pending_error && after_read_value !== new_value) begin
                    fail($sformatf("%s: OKAY write lost, LOCK_TIMEOUT reads 0x%08h", name, after_read_value));
                end else if (pending_error && after_read_value !== new_value && after_read_value !== old_value) begin
                    fail($sformatf("%s: ERROR write left LOCK_TIMEOUT at 0x%08h", name, after_read_value));
                end
            end
            if (core) begin
                reg_write(SCRATCH, reset_value(SCRATCH));
                check_reset_values(name);
            end
        end
        reg_write(SCRATCH, 32'(lock_timeout));
    endtask

    // hresetn at its minimum length with no transfer open, and a first transfer at each of the
    // first eight hclk edges after it rises
    task automatic check_host_reset_edges();
        for (int step = 0; step < 16; step++) begin
            logic [31:0] earlier;
            string name;
            int delay;
            earlier = 32'h0003_3000 | 32'(step);
            name = $sformatf("hresetn with a first transfer at edge %0d", step / 2 + 1);
            delay = step / 2;
            reg_write(SCRATCH, earlier);
            @(posedge hclk);
            #0.5;
            hresetn = 1'b0;
            #(4.0 * hclk_period);
            hresetn = 1'b1;
            repeat (delay) begin
                @(posedge hclk);
                #0.1;
            end
            after_reset(name, step % 2 == 1, 32'h0004_4000 | 32'(step << 4));
            check_first_edge(name, host_reset_end + longint'(delay) + 1);
            if (step % 2 == 0 && after_read_value !== earlier) begin
                fail($sformatf("%s: LOCK_TIMEOUT reads 0x%08h, not 0x%08h from before hresetn", name, after_read_value, earlier));
            end
        end
        reg_write(SCRATCH, 32'(lock_timeout));
    endtask

    // A completed write, hclk stopped, rst_n at its minimum length, and hclk restarted before,
    // at or after the end of the core reset. The first transfer is at the first edge after the
    // restart. A replayed write would show in place of the reset value.
    task automatic check_hclk_stopped();
        real offsets [$] = '{-150.0, -30.0, 0.0, 6.0, 14.0, 30.0, 100.0, 400.0};
        real chosen;
        if ($value$plusargs("restart_ns=%f", chosen)) begin
            offsets = '{chosen};
        end
        for (int step = 0; step < 2 * offsets.size(); step++) begin
            string name;
            real offset;
            offset = offsets[step / 2];
            name = $sformatf("hclk restarted %0.0f ns after rst_n rises", offset);
            reg_write(SCRATCH, 32'h0006_6000 | 32'(step));
            hclk_running = 1'b0;
            @(negedge hclk);
            #(hclk_period);
            rst_n = 1'b0;
            #(4.0 * adc_period + (offset < 0.0 ? offset : 0.0));
            if (offset < 0.0) begin
                fork
                    begin
                        #(-offset);
                        rst_n = 1'b1;
                    end
                join_none
            end else begin
                rst_n = 1'b1;
                #(offset);
            end

            // The first transfer is driven just before the restart, so that its address phase
            // ends at the first edge
            fork
                after_reset(name, step % 2 == 1, 32'h0007_7000 | 32'(step << 4));
                begin
                    #1.0;
                    hclk_running = 1'b1;
                end
            join
            check_first_edge(name, hclk_restart + 1);
            if (step % 2 == 0 && after_read_value !== reset_value(SCRATCH)) begin
                fail($sformatf("%s: LOCK_TIMEOUT reads 0x%08h after the core reset, not its reset value", name, after_read_value));
            end
            reg_write(SCRATCH, reset_value(SCRATCH));
            check_reset_values(name);
        end
    endtask

    // Run settings from plusargs
    task automatic plusarg_settings();
        int value;
        if ($value$plusargs("slot=%d", value)) slot_length = value;
        if ($value$plusargs("preamble=%d", value)) preamble_length = value;
        if ($value$plusargs("rows=%d", value)) rows = value;
        if ($value$plusargs("columns=%d", value)) columns = value;
        if ($value$plusargs("window=%d", value)) sync_window = value;
        if ($value$plusargs("frames=%d", value)) run_frames = value;
        if ($value$plusargs("quant=%d", value)) quant_shift = value;
        if ($value$plusargs("bin=%d", value)) begin
            int hundredths;
            hundredths = 0;
            void'($value$plusargs("fraction=%d", hundredths));
            set_offset(real'(hundredths) / 100.0, value);
        end
    endtask

    // Common opening of a run: source running, resets released, reset values checked
    task automatic open_run();
        copy_source_frame();
        source.reconfigure();
        source.running = 1'b1;
        release_resets();
        check_reset_values("power-on reset");
    endtask

    function automatic real symbol_us();
        return 8.0 * adc_period / 1000.0;
    endfunction

    function automatic real frame_us();
        return real'(source.frame_length()) * symbol_us();
    endfunction

    // Lock and sync from ENABLE: the passes, lock windows and up to two frames
    function automatic real acquisition_us();
        return frame_us() * real'(SEARCH_PASSES + 3) + real'((low_snr ? 8 : 4) << lock_window) * symbol_us() + 200.0;
    endfunction

    task automatic wait_frame_count(input int frame, input string what);
        real deadline;
        deadline = $realtime + frame_us() * 1000.0 * real'(frame - source.frame_of(arriving_symbol()) + 3);
        while (last_frame < frame) begin
            if ($realtime > deadline) begin
                fail($sformatf("tx frame %0d never drained (%s)", frame, what));
                return;
            end
            ahb.idle(50);
        end
    endtask

    // A register that changes while a read crosses back. The drain is stalled one read short of the
    // end of a frame, and that read is let go two hclk cycles after the address phase of a read of
    // FRAME_COUNT. The core took the read by then, so the old count must come back.
    task automatic check_read_instant();
        int left;
        int drained;
        ready_mode = READY_LOW;
        while (!in_frame) begin
            @(posedge clk);
        end
        left = frame_expected_words - 6;
        if (left < 0) begin
            fail($sformatf("bench: a frame of %0d words is too short to stall before its last read", frame_expected_words));
            ready_mode = READY_HIGH;
            return;
        end

        // Five reads are out when the drain stalls, so each transfer lets one more go
        repeat (left) begin
            repeat (10) @(posedge clk);
            ready_mode = READY_ONE;
        end
        repeat (10) @(posedge clk);
        if (frame_words != left || !out_valid) begin
            fail($sformatf("bench: %0d words of tx frame %0d taken before the stall, not %0d", frame_words, frame_index, left));
        end
        reg_read(FRAME_COUNT);
        drained = int'(read_value);

        @(posedge hclk);
        fork
            ahb.read(FRAME_COUNT);
            begin
                wait (htrans == 2'b10);
                repeat (3) @(posedge hclk);
                ready_mode = READY_ONE;
            end
        join
        if (ahb.error) begin
            fail("the read of FRAME_COUNT across the last read issue ended with ERROR");
        end else if (int'(ahb.read_data) != drained) begin
            fail($sformatf("FRAME_COUNT reads %0d, not %0d: the last read was issued after the core took the read",
                           ahb.read_data, drained));
        end
        reg_expect(FRAME_COUNT, 32'(drained + 1), "after the last read of a frame");
        ready_mode = READY_HIGH;
    endtask

    // Sustained traffic for the figures and the power activity
    task automatic test_workload();
        default_settings();
        run_frames = 5;
        plusarg_settings();
        source.dc_i = 9.0;
        source.dc_q = -6.0;
        dc_shift = 10;
        open_run();
        start_up(ACROSS_BIN_CHANGE);
        span_open = 1'b1;
        measure_search();
        wait_sync(acquisition_us());
        wait_frames(run_frames, frame_us() * (run_frames + 2));
        span_open = 1'b0;
        check_read_instant();
        ready_mode = READY_RANDOM;
        wait_frames(1, frame_us() * 2);
        ready_mode = READY_HIGH;
        finish_run();
        reg_expect(OVERRUN_COUNT, 32'h0, "workload");
        reg_expect(FRAME_COUNT, 32'(frames_done), "workload");
        print_figures();
    endtask

    // A COMMIT in sync that changes P and S, then the column-by-column drain of two rows by two
    // columns, stalls, and a COMMIT in sync that changes R and C while a drain waits
    task automatic test_drain_channels();
        int frame;
        longint boundary;
        int base;
        default_settings();
        // Tuner DC of a fifth of the signal's rails, which moves the soft bits unless DC removal
        // follows it. The workload's smaller offset does not.
        source.dc_i = 100.0;
        source.dc_q = -70.0;
        dc_shift = 10;
        plusarg_settings();
        open_run();
        start_up();
        wait_sync(acquisition_us());
        wait_frames(1, frame_us() * 3);

        // Frames of S = 20 with P = 64 from the next frame boundary on. The longer preamble
        // starts with the shorter one, so the last flywheel check of the old format still hits and
        // the demux begins one more old frame, at whose start the copy is made and sync is dropped.
        while (source.position_of(arriving_symbol()) < source.frame_length() / 4
               || source.position_of(arriving_symbol()) > source.frame_length() / 2) begin
            ahb.idle(50);
        end
        boundary = source.slot_start(source.frame_of(arriving_symbol()) + 1) - longint'(preamble_symbols());
        preamble_length = 64;
        slot_length = 20;
        rows = 2;
        columns = 2;
        sync_window = 96 * slot_length - 16;
        reg_write(SYNC_WINDOW, 32'(miss_limit) << 16 | 32'(sync_window));
        reg_write(FRAME, 32'(slot_length) << 16 | 32'(preamble_length));
        reg_write(INTERLEAVE, 32'(columns) << 16 | 32'(rows));
        source.reformat(boundary, preamble_length, slot_length);
        base = source.reformat_base();
        commit(1'b1);
        epoch_first[epochs - 1] = base;
        gaps_allowed = 1'b1;
        wait_irq_status(IRQ_SYNC_LOST, frame_us(), "SYNC_LOST after a COMMIT that changes P and S");

        // The first frame of the new format waits in the queue while R, C and the entries change
        ready_mode = READY_LOW;
        while (!in_frame) begin
            @(posedge clk);
        end
        frame = frame_index;
        gaps_allowed = 1'b0;
        if (frame != base) begin
            fail($sformatf("tx frame %0d is the first of the new format to drain, not tx frame %0d", frame, base));
        end
        rows = 1;
        columns = 4;
        channel_enable[3] = 1'b0;
        channel_number[5] = 7'd7;
        channel_number[6] = 7'd100;
        reg_write(INTERLEAVE, 32'(columns) << 16 | 32'(rows));
        reg_write(CHANNEL0 + 12'd12, {23'h0, 1'b0, 1'b0, channel_number[3]});
        reg_write(CHANNEL0 + 12'd20, {23'h0, 1'b1, 1'b0, channel_number[5]});
        reg_write(CHANNEL0 + 12'd24, {23'h0, 1'b1, 1'b0, channel_number[6]});
        commit(1'b1);
        read_status();
        if (!status[11]) begin
            fail("STATUS.COMMIT_PENDING is not set after a COMMIT in sync");
        end
        // Written after the COMMIT and before the frame start, so part of the copy
        channel_number[7] = 7'd90;
        reg_write(CHANNEL0 + 12'd28, {23'h0, 1'b1, 1'b0, channel_number[7]});
        reg_write(COMMIT, 32'h1);
        epoch_settings[epochs - 1] = live_settings();
        ahb.idle(50);
        ready_mode = READY_STALLS;
        wait_frames(1, frame_us());
        if (frame_index != frame) begin
            fail("the stalled frame is not the one that drained next");
        end
        ready_mode = READY_RANDOM;
        wait_frames(1, frame_us() * 2);
        read_status();
        if (status[11]) begin
            fail("STATUS.COMMIT_PENDING still set after the frame start");
        end
        ready_mode = READY_HIGH;
        finish_run();
        if (frames_exact < 3 || mismatches != 0) begin
            fail($sformatf("%0d exact frames, %0d mismatches with the original banking", frames_exact, mismatches));
        end
    endtask


    // Reset in mid-traffic: a drain waiting on out_ready and an AHB write open
    task automatic reset_in_traffic(input logic core, input logic adc, input logic host, input string what);
        logic pending_error;
        logic [31:0] old_value;
        logic [31:0] new_value;
        old_value = shadow[(SCRATCH) >> 2];
        new_value = 32'h0001_2345;
        while (!in_frame) begin
            @(posedge clk);
        end
        ready_mode = READY_LOW;
        repeat (20) @(posedge clk);
        @(posedge hclk);
        fork
            begin
                ahb.write(SCRATCH, new_value);
                pending_error = ahb.error;

                // The slave answers ERROR while the core is in reset
                if (core && !host) begin
                    @(posedge hclk);
                    if (!rst_n) begin
                        ahb.read(ID);
                        if (!ahb.error) begin
                            fail($sformatf("%s: a read during the core reset ends OKAY", what));
                        end else begin
                            note($sformatf("%s: a read during the core reset ends in ERROR", what));
                        end
                    end
                end
            end
            begin
                ahb.idle(2);
                #3.0;
                note($sformatf("%s asserted with a drain waiting and an AHB write open", what));
                reset_pulse(core, adc, host, $sformatf("%s in traffic", what), 1'b0, 32'h0002_2000);
            end
        join
        read_value = after_read_value;
        if (core) begin
            if (read_value !== reset_value(SCRATCH)) begin
                fail($sformatf("%s: LOCK_TIMEOUT reads 0x%08h, not its reset value", what, read_value));
            end
        end else if (!pending_error && read_value !== new_value) begin
            fail($sformatf("%s: a write that ended OKAY reads back 0x%08h", what, read_value));
        end else if (pending_error && read_value !== new_value && read_value !== old_value) begin
            fail($sformatf("%s: a write that ended in ERROR left 0x%08h", what, read_value));
        end
        if (!host && !core && pending_error) begin
            fail($sformatf("%s: an AHB write ended in ERROR though no bridge half was reset", what));
        end
        if (core) begin
            reg_write(SCRATCH, reset_value(SCRATCH));
        end
        ready_mode = READY_HIGH;
    endtask

    // Transfers that the slave refuses, and addresses without a register
    task automatic check_refused_transfers();
        reg_write(SYNC, 32'h0000_0123);
        for (int i = 0; i < 4; i++) begin
            logic [11:0] address;
            logic [2:0] size;
            address = i == 1 ? SYNC + 12'd2 : i == 3 ? SYNC + 12'd1 : SYNC;
            size = i == 0 ? 3'd1 : i == 2 ? 3'd0 : 3'd2;
            @(posedge hclk);
            ahb.transfer(1'b1, address, 32'h0000_0456, size);
            if (!ahb.error) begin
                fail($sformatf("a write of size %0d to 0x%03h ends OKAY", size, address));
            end
            @(posedge hclk);
            ahb.transfer(1'b0, address, 32'h0, size);
            if (!ahb.error) begin
                fail($sformatf("a read of size %0d from 0x%03h ends OKAY", size, address));
            end
        end
        reg_expect(SYNC, 32'h0000_0123, "after refused writes");
        reg_write(12'h0F0, 32'hFFFF_FFFF);
        reg_expect(12'h0F0, 32'h0, "an address without a register");
        reg_expect(12'hFFC, 32'h0, "an address without a register");
        reg_write(SYNC, reset_value(SYNC));

        check_aliases(1'b1);
    endtask

    // Writes and read-backs with hclk at 25 MHz. The core takes a write three to four core cycles
    // after the hclk edge that sends it, which is before the next hclk edge here and after exactly
    // one at 50 MHz, so the held write data is sampled at both kinds of offset.
    task automatic check_slow_hclk();
        logic [31:0] patterns [4];
        patterns[0] = 32'h0200_0000;
        patterns[1] = 32'h01FF_03FF;
        patterns[2] = 32'h03FF_0200;
        patterns[3] = 32'h0000_0000;
        @(posedge hclk);
        hclk_period = 40.0;
        repeat (2) @(posedge hclk);
        for (int i = 0; i < 4; i++) begin
            @(posedge hclk);
            ahb.write(IQ_CORRECTION, patterns[i]);
            if (ahb.error) begin
                fail($sformatf("a write of 0x%08h to IQ_CORRECTION with hclk at 25 MHz ends with ERROR", patterns[i]));
            end
            @(posedge hclk);
            ahb.read(IQ_CORRECTION);
            if (ahb.error) begin
                fail("a read of IQ_CORRECTION with hclk at 25 MHz ends with ERROR");
            end else if (ahb.read_data !== patterns[i]) begin
                fail($sformatf("IQ_CORRECTION reads 0x%08h after a write of 0x%08h with hclk at 25 MHz",
                               ahb.read_data, patterns[i]));
            end
        end
        hclk_period = 20.0;
        repeat (2) @(posedge hclk);
        reg_expect(IQ_CORRECTION, 32'h0, "with hclk back at 50 MHz");
    endtask

    // Every register address with one of the upper address bits set holds no register
    task automatic check_aliases(input logic write);
        for (int bit_index = 8; bit_index < 12; bit_index++) begin
            for (int i = 0; i <= PEAK >> 2; i++) begin
                logic [11:0] alias_address;
                alias_address = 12'(4 * i) | (12'h1 << bit_index);
                if (write && field_mask(12'(4 * i)) != 0) begin
                    reg_write(alias_address, 32'hFFFF_FFFF);
                end
                reg_expect(alias_address, 32'h0, "an alias of a register address");
            end
        end
        check_shadow("after accesses to aliases");
    endtask

    // rst_n alone in a sweep over a transfer and in traffic, and all three resets in a sweep
    task automatic test_resets_core();
        default_settings();
        plusarg_settings();
        open_run();
        check_refused_transfers();
        check_slow_hclk();
        check_host_reset_edges();
        check_hclk_stopped();
        sweep_resets(1'b1, 1'b0, 1'b0, 18, "rst_n");
        sweep_resets(1'b1, 1'b1, 1'b1, 18, "all resets");
        start_up();
        wait_sync(acquisition_us());
        wait_frames(1, frame_us() * 3);

        reset_in_traffic(1'b1, 1'b0, 1'b0, "rst_n");
        check_reset_values("after rst_n");
        last_frame = -1000;
        start_up();
        wait_sync(acquisition_us());
        wait_frames(1, frame_us() * 3);
        finish_run();
        if (frames_exact < 2) begin
            fail($sformatf("only %0d exact frames", frames_exact));
        end
    endtask

    // adc_rst_n low for low_ns in the middle of a frame's slots, with an AHB write open and, with
    // hold_drain, the frame before it waiting in the drain until then. The frame that holds the
    // gap is the one left unchecked: it may be dropped or carry what the ADC gave.
    task automatic adc_reset_in_slots(input real low_ns, input logic hold_drain, input string what,
                                      output int gap_frame);
        logic pending_error;
        logic [31:0] old_value;
        logic [31:0] new_value;
        int first;
        int last;
        old_value = shadow[SCRATCH >> 2];
        new_value = 32'h0001_2345;
        if (hold_drain) begin
            while (!in_frame) begin
                @(posedge clk);
            end
            ready_mode = READY_LOW;
        end
        first = source.preamble_symbols() + 2 * 96 * slot_length / 5;
        last = source.preamble_symbols() + 3 * 96 * slot_length / 5;
        while (source.position_of(source.symbol) < first || source.position_of(source.symbol) > last) begin
            @(posedge adc_clk);
        end
        gaps_allowed = 1'b1;
        @(posedge hclk);
        fork
            begin
                ahb.write(SCRATCH, new_value);
                pending_error = ahb.error;
            end
            begin
                ahb.idle(2);
                #3.0;
                gap_frame = source.frame_of(source.symbol);
                unchecked_frames[gap_frame] = 1'b1;
                note($sformatf("%s at tx symbol %0d of tx frame %0d%s", what, source.position_of(source.symbol),
                               gap_frame, hold_drain ? ", tx frame before it waiting in the drain" : ""));
                reset_pulse(1'b0, 1'b1, 1'b0, what, 1'b0, 32'h0002_2000, low_ns);
            end
        join
        if (pending_error) begin
            fail($sformatf("%s: an AHB write ended in ERROR though no bridge half was reset", what));
        end else if (after_read_value !== new_value) begin
            fail($sformatf("%s: a write that ended OKAY reads back 0x%08h, not 0x%08h", what, after_read_value, new_value));
        end
        ready_mode = READY_HIGH;
        check_shadow($sformatf("after %s", what));
        reg_write(SCRATCH, old_value);
    endtask

    // After a gap in the samples, sync may be held for up to MISS_LIMIT preambles. Every frame
    // delivered in that time but the gap's own is checked, and once sync is found again the
    // next two frames must drain exact.
    task automatic resync_after_gap(input int gap_frame, input string what);
        longint give_up;
        int exact;
        give_up = source.slot_start(gap_frame + miss_limit + 1);
        forever begin
            read_status();
            if (sync_state(status) != 3 || arriving_symbol() > give_up) begin
                break;
            end
            ahb.idle(50);
        end
        note($sformatf("%s: STATUS 0x%08h at tx symbol %0d of tx frame %0d", what, status,
                       source.position_of(arriving_symbol()), source.frame_of(arriving_symbol())));
        wait_sync(acquisition_us(), 1'b0);
        exact = frames_exact;
        wait_frames(1, frame_us() * 3);
        if (frame_index <= gap_frame) begin
            exact = frames_exact;
            wait_frames(1, frame_us() * 2);
        end
        gaps_allowed = 1'b0;
        wait_frames(1, frame_us() * 2);
        if (frames_exact < exact + 2) begin
            fail($sformatf("%s: %0d exact frames of the two after the gap's own once sync is found again",
                           what, frames_exact - exact));
        end
    endtask

    // adc_rst_n alone in the middle of a frame's slots, at its minimum length and at 3 us, and
    // in the confirmation window; then all three resets together in traffic
    task automatic test_reset_adc();
        int frame;
        int gap_frame;
        longint arrived;
        default_settings();
        preamble_length = 96;
        bin_step = 32'h1555;
        random_offset(1, 14);
        sync_threshold = 504;
        plusarg_settings();
        open_run();
        start_up();
        wait_sync(acquisition_us());

        adc_reset_in_slots(4.0 * adc_period, 1'b1, "adc_rst_n of 272 ns", gap_frame);
        resync_after_gap(gap_frame, "after adc_rst_n of 272 ns");
        adc_reset_in_slots(3000.0, 1'b0, "adc_rst_n of 3 us", gap_frame);
        resync_after_gap(gap_frame, "after adc_rst_n of 3 us");

        // MISS_LIMIT 1 and one preamble left out, so sync is lost and the next preamble is the
        // candidate; adc_rst_n falls as soon as STATUS shows it
        reg_write(SYNC_WINDOW, 32'(1) << 16 | 32'(sync_window));
        frame = source.frame_of(source.symbol) + 1;
        source.missing_first = frame;
        source.missing_last = frame;
        gaps_allowed = 1'b1;
        poll_status(32'h6, 32'h4, frame_us() * 3.0, "a candidate after a missing preamble", arrived);
        gap_frame = source.frame_of(source.symbol);
        unchecked_frames[gap_frame] = 1'b1;
        note($sformatf("adc_rst_n of 272 ns in the confirmation window, at tx symbol %0d of tx frame %0d",
                       source.position_of(source.symbol), gap_frame));
        reset_pulse(1'b0, 1'b1, 1'b0, "adc_rst_n in the confirmation window", 1'b0, 32'h0002_3000);
        reg_write(SYNC_WINDOW, 32'(miss_limit) << 16 | 32'(sync_window));
        reg_write(SCRATCH, 32'(lock_timeout));
        resync_after_gap(gap_frame, "after adc_rst_n in the confirmation window");
        if (frames_exact < 6) begin
            fail($sformatf("only %0d exact frames around adc_rst_n", frames_exact));
        end

        // All three together; the queue must stay empty after them, with ENABLE low
        reset_in_traffic(1'b1, 1'b1, 1'b1, "all three resets");
        check_reset_values("after all resets");
        begin
            int seen;
            seen = frames_done;
            ahb.idle(int'(frame_us() * 500.0 / hclk_period));
            if (frames_done != seen || in_frame) begin
                fail("words on the output after all three resets, with ENABLE low");
            end
        end
        finish_run();
    endtask


    // Lowest specified Es/N0
    task automatic test_low_snr();
        real ber;
        real bound;
        default_settings();
        // With A = 150 the rails are about 94, so the correlator's 4-bit rails average about 2.4
        // and the peak about 2 x 64 x 2.4 = 310 with a spread of some 25 at 4 dB; random data
        // stays below 200 over a frame
        preamble_length = 64;
        bin_step = 32'h2000;
        sync_threshold = 240;
        // Loop gains and lock thresholds stay at their reset values, which are set for 4 dB; a
        // window of 512 symbols shortens the lock time
        lock_window = 9;
        run_frames = 8;
        random_offset(2, 13);
        plusarg_settings();
        source.es_n0_db = 4.0;
        source.amplitude = 150.0;
        low_snr = 1'b1;
        begin
            int value;
            if ($value$plusargs("amplitude=%d", value)) source.amplitude = real'(value);
            if ($value$plusargs("kp=%d", value)) carrier_kp = value;
            if ($value$plusargs("ki=%d", value)) carrier_ki = value;
            if ($value$plusargs("es_n0=%d", value)) source.es_n0_db = real'(value);
        end
        open_run();
        start_up(ACROSS_BIN_CHANGE);
        wait_sync(acquisition_us());
        reg_write(IRQ_STATUS, 32'h1F);
        wait_frames(1, frame_us() * 2);
        bit_errors = 0;
        bits_counted = 0;
        blocks_rotated = 0;
        blocks_counted = 0;
        wait_frames(run_frames, frame_us() * (run_frames + 2));
        read_status();
        reg_read(IRQ_STATUS);
        if (!status[0] || sync_state(status) != 3 || read_value[IRQ_SYNC_LOST]) begin
            fail($sformatf("lock or sync not held at 4 dB: STATUS 0x%08h, IRQ_STATUS 0x%08h", status, read_value));
        end
        finish_run();
        ber = real'(bit_errors) / real'(bits_counted > 0 ? bits_counted : 1);
        // A 1 dB implementation loss gives 0.0786, and three standard deviations of the count are allowed
        bound = 0.0786 + 3.0 * $sqrt(0.0786 * 0.9214 / real'(bits_counted > 0 ? bits_counted : 1));
        note($sformatf("4 dB: %0d errors in %0d hard decisions (%0.4f, bound %0.4f), %0d of %0d channel blocks turned by a slip",
                       bit_errors, bits_counted, ber, bound, blocks_rotated, blocks_counted));
        if (bits_counted < 5 * 8 * run_frames) begin
            fail($sformatf("only %0d hard decisions outside blocks turned by slips", bits_counted));
        end
        if (ber > bound) begin
            fail($sformatf("hard-decision error rate %0.4f over %0d decisions, bound %0.4f", ber, bits_counted, bound));
        end
        // One slip turns at most the rest of a frame, which is eight blocks here
        if (blocks_rotated > 8) begin
            fail($sformatf("%0d channel blocks turned by cycle slips, bound 8", blocks_rotated));
        end
    endtask


    // Search restarts: no signal at first, then a false lock that sync never follows, and the
    // signal found at last
    task automatic test_search_restart();
        real search_us;
        longint closed;
        longint restarted;
        longint locked_at;
        longint written;
        int late_timeout;
        int early_look;
        int hundredths;
        default_settings();
        lock_timeout = 512;
        sync_timeout = 0;
        plusarg_settings();
        late_timeout = 1200;
        early_look = 1200;
        hundredths = 25;
        void'($value$plusargs("alias_fraction=%d", hundredths));
        source.signal_on = 1'b0;
        source.noise_on = 1'b0;
        open_run();
        start_up();
        search_us = frame_us() * real'(SEARCH_PASSES + 1) + real'(lock_timeout + (4 << lock_window)) * symbol_us() + 100.0;

        // A silent input gives every bin a metric of zero, and the tie goes to k = 0
        poll_status(32'h8, 32'h8, 100.0, "SEARCHING after ENABLE", closed);
        poll_status(32'h8, 32'h0, search_us, "the end of a search with no signal", closed);
        if (status[7:4] != 4'd0) begin
            fail($sformatf("a search over a silent input seeded bin %0d, not bin 0", status[7:4]));
        end
        // Noise alone until shortly before the restart, so that the next search is silent too
        source.noise_on = 1'b1;
        while (arriving_symbol() < closed + longint'(lock_timeout - 64)) begin
            ahb.idle(20);
        end
        source.noise_on = 1'b0;
        wait_irq_status(IRQ_SEARCH_RESTART, real'(lock_timeout + (4 << lock_window)) * symbol_us() + 100.0,
                        "a search restart with no signal");
        lock_timeout = 16384;
        reg_write(LOCK_TIMEOUT, 32'(lock_timeout));

        // The next search is silent too and seeds bin 0 again. As the loop closes, the signal
        // appears a quarter turn a symbol above the seed, less a fraction of a bin, which the
        // decision-directed loop takes for the seed's own offset.
        poll_status(32'h8, 32'h0, search_us, "the end of the second search with no signal", closed);
        if (status[7:4] != 4'd0) begin
            fail($sformatf("the second search over a silent input seeded bin %0d, not bin 0", status[7:4]));
        end
        set_offset(real'(100 - hundredths) / 100.0, 15);
        source.signal_on = 1'b1;
        note($sformatf("signal on at %0d NCO units, a quarter turn above bin 0 less %0d%% of a bin, as the loop closes at tx symbol %0d",
                       $rtoi(source.offset * 1048576.0), hundredths, closed));
        poll_status(32'h1, 32'h1, 400.0 * symbol_us(), "LOCKED on the quarter-turn alias", locked_at);
        note($sformatf("locked %0d symbols after the loop closed, on the alias", locked_at - closed));

        // SYNC_TIMEOUT = 0: no restart, though the count runs
        expect_no_restart(closed + longint'(early_look), "on the alias with SYNC_TIMEOUT = 0");

        // A value above the count waits for the count, and one at or below it restarts the
        // search at the next symbol
        reg_write(SYNC_TIMEOUT, 32'(early_look + 800));
        expect_no_restart(closed + longint'(early_look + 400), "on the alias with SYNC_TIMEOUT above the count");
        reg_write(SYNC_TIMEOUT, 32'(early_look + 350));
        written = arriving_symbol();
        poll_status(32'h8, 32'h8, 200.0 * symbol_us(), "a search restart for want of sync", restarted);
        note($sformatf("SYNC_TIMEOUT %0d written %0d symbols after the loop closed, search restarted %0d symbols later",
                       early_look + 350, written - closed, restarted - written));
        if (restarted - written < -2 || restarted - written > 4) begin
            fail($sformatf("the search restarts %0d symbols after SYNC_TIMEOUT is written below the count", restarted - written));
        end
        reg_read(IRQ_STATUS);
        if (!read_value[IRQ_SEARCH_RESTART]) begin
            fail($sformatf("IRQ_STATUS 0x%08h after a restart for want of sync", read_value));
        end
        reg_write(IRQ_STATUS, 32'h1F);
        reg_write(SYNC_TIMEOUT, 32'h0);

        // The search now finds the signal in bin 15, three quarters of a bin off
        wait_sync(acquisition_us());
        wait_frames(2, frame_us() * 4);
        if (frames_exact < 2) begin
            fail($sformatf("only %0d exact frames after the restart", frames_exact));
        end

        // The source's preamble changes for good. The flywheel misses MISS_LIMIT preambles while
        // the loop stays locked, and the search restarts SYNC_TIMEOUT symbols after sync is lost.
        sync_timeout = late_timeout;
        reg_write(SYNC_TIMEOUT, 32'(sync_timeout));
        reg_write(IRQ_STATUS, 32'h1F);
        begin
            int frame;
            longint expected_loss;
            longint lost;
            frame = source.frame_of(source.symbol) + 1;
            while (source.symbol < source.slot_start(frame) - longint'(source.frame_length()) + 8) begin
                @(posedge adc_clk);
            end
            for (int m = 0; m < 96; m++) begin
                source.preamble[2 * m +: 2] = mix64(64'h4F54_4845_5250_4154 + 64'(m))[1:0];
            end
            gaps_allowed = 1'b1;
            expected_loss = source.slot_start(frame + miss_limit - 1) - 1;
            poll_status(32'h6, 32'h2, frame_us() * real'(miss_limit + 2), "the loss of sync after the preamble changed", lost);
            note($sformatf("preamble changed from tx frame %0d, sync lost at tx symbol %0d, expected %0d", frame, lost, expected_loss));
            if (lost < expected_loss - 4 || lost > expected_loss + 4) begin
                fail($sformatf("sync lost at tx symbol %0d, the flywheel's %0dth miss is at %0d", lost, miss_limit, expected_loss));
            end
            while (!status[3]) begin
                read_status();
                restarted = arriving_symbol();
                if (status[3]) begin
                    break;
                end
                if (!status[0]) begin
                    fail($sformatf("the loop loses lock when only the preamble changed (STATUS 0x%08h)", status));
                    break;
                end
                if (sync_state(status) > 1) begin
                    fail($sformatf("frame sync finds a candidate in a changed preamble (STATUS 0x%08h)", status));
                    break;
                end
                if (restarted > lost + longint'(late_timeout) + 200) begin
                    fail($sformatf("no search restart %0d symbols after sync was lost, SYNC_TIMEOUT %0d", restarted - lost, late_timeout));
                    break;
                end
            end
            note($sformatf("search restarted %0d symbols after sync was lost, SYNC_TIMEOUT %0d", restarted - lost, late_timeout));
            if (restarted - lost < late_timeout - 4 || restarted - lost > late_timeout + 4) begin
                fail($sformatf("the search restarts %0d symbols after sync was lost, SYNC_TIMEOUT is %0d", restarted - lost, late_timeout));
            end
            reg_read(IRQ_STATUS);
            if (!read_value[IRQ_SEARCH_RESTART]) begin
                fail($sformatf("IRQ_STATUS 0x%08h after a restart for want of sync", read_value));
            end
        end
        finish_run();
    endtask

    // Poll until the arriving tx symbol reaches last_symbol, failing on sync or a new search.
    // The false lock may come and go.
    task automatic expect_no_restart(input longint last_symbol, input string what);
        int polls;
        int locked_polls;
        polls = 0;
        locked_polls = 0;
        while (arriving_symbol() < last_symbol) begin
            read_status();
            polls++;
            locked_polls += int'(status[0]);
            if (sync_state(status) == 3 || status[3]) begin
                fail($sformatf("STATUS 0x%08h %s: sync or a new search", status, what));
                break;
            end
            ahb.idle(20);
        end
        reg_read(IRQ_STATUS);
        if (read_value[IRQ_SEARCH_RESTART]) begin
            fail($sformatf("SEARCH_RESTART raised %s", what));
        end
        note($sformatf("LOCKED in %0d of %0d polls %s", locked_polls, polls, what));
    endtask

    // Flywheel and the four phase ambiguities, then a frame dropped while the drain waits, hresetn
    // alone in traffic and over a transfer, a frame with no entry, and ENABLE falling
    task automatic test_flywheel_overrun();
        int frame;
        int quadrant;
        int count;
        int missing_before;
        logic [31:0] events;
        default_settings();
        channel_number[2] = 7'd94;
        miss_limit = 2;
        // Sync returns within a frame and a window of its loss, well inside the timeout
        sync_timeout = 1500;
        plusarg_settings();
        open_run();
        start_up();
        wait_sync(acquisition_us());
        wait_frames(1, frame_us() * 3);
        reg_write(IRQ_STATUS, 32'h1F);
        read_status();
        quadrant = int'(status[9:8]);

        // Each quarter turn lands on the first preamble symbol, so every frame stays exact
        for (int step = 1; step <= 4; step++) begin
            frame = source.frame_of(source.symbol) + 1;
            while (source.symbol < source.slot_start(frame) - longint'(preamble_symbols())) begin
                @(posedge adc_clk);
            end
            source.phase_deg += 90.0;
            while (arriving_symbol() < source.slot_start(frame) + longint'(source.frame_length() / 2)) begin
                ahb.idle(20);
            end
            read_status();
            if (int'(status[9:8]) != (quadrant + step) % 4) begin
                fail($sformatf("ambiguity %0d after %0d quarter turns from %0d", status[9:8], step, quadrant));
            end
            note($sformatf("carrier turned by %0d quarters, ambiguity %0d", step, status[9:8]));
        end

        // Fewer than MISS_LIMIT preambles missing: sync is held
        frame = source.frame_of(source.symbol) + 1;
        source.missing_first = frame;
        source.missing_last = frame + miss_limit - 2;
        wait_frame_count(source.missing_last + 1, "flywheel");
        reg_read(IRQ_STATUS);
        if (read_value[IRQ_SYNC_LOST]) begin
            fail($sformatf("sync lost after %0d missing preambles", miss_limit - 1));
        end

        // MISS_LIMIT missing: sync is lost, then found again
        frame = source.frame_of(source.symbol) + 1;
        source.missing_first = frame;
        source.missing_last = frame + miss_limit - 1;
        gaps_allowed = 1'b1;
        wait_irq_status(IRQ_SYNC_LOST, frame_us() * (miss_limit + 3), "SYNC_LOST");
        wait_sync(acquisition_us(), 1'b0);
        reg_read(IRQ_STATUS);
        if (read_value[IRQ_SEARCH_RESTART]) begin
            fail($sformatf("the search restarts though sync returned within SYNC_TIMEOUT %0d symbols", sync_timeout));
        end
        wait_frames(1, frame_us() * 3);
        gaps_allowed = 1'b0;

        // Frames dropped while the drain waits
        overrun_expected = 1;
        reg_write(IRQ_ENABLE, 32'h1);
        reg_write(IRQ_STATUS, 32'h1F);
        if (irq) begin
            fail("irq high with only OVERRUN enabled and nothing dropped");
        end
        while (!in_frame) begin
            @(posedge clk);
        end
        repeat (3) @(posedge clk);
        ready_mode = READY_LOW;
        count = 0;
        while (count < 2) begin
            ahb.idle(200);
            reg_read(OVERRUN_COUNT);
            count = int'(read_value);
            if (source.frame_of(arriving_symbol()) > frame_index + 5) begin
                fail("no frame dropped while the drain waits");
                break;
            end
        end
        reg_read(IRQ_STATUS);
        if (!read_value[IRQ_OVERRUN]) begin
            fail($sformatf("IRQ_STATUS.OVERRUN not set after a drop: 0x%08h", read_value));
        end
        ahb.idle(4);
        if (!irq) begin
            fail("irq low after an overrun with OVERRUN enabled");
        end

        // The dropped frames show as a gap at the next frame that drains
        missing_before = frames_missing;
        ready_mode = READY_RANDOM;
        reg_read(OVERRUN_COUNT);
        count = int'(read_value);
        wait_frames(1, frame_us() * 2);
        wait_frame_count(frame_index + 1 + count, "after the overrun");
        if (frames_missing - missing_before != count) begin
            fail($sformatf("%0d frames never drained, OVERRUN_COUNT %0d", frames_missing - missing_before, count));
        end
        reg_expect(OVERRUN_COUNT, 32'(count), "OVERRUN_COUNT with the drain idle again");
        check_aliases(1'b0);
        overrun_expected = 0;
        ready_mode = READY_HIGH;

        // hresetn alone: the core, its registers, IRQ_STATUS and the output stream go on
        reg_read(IRQ_STATUS);
        events = read_value;
        reset_in_traffic(1'b0, 1'b0, 1'b1, "hresetn");
        check_shadow("after hresetn");
        reg_read(IRQ_STATUS);
        if ((read_value & events) != events) begin
            fail($sformatf("IRQ_STATUS 0x%08h lost bits of 0x%08h over hresetn", read_value, events));
        end
        ahb.idle(8);
        if (!irq) begin
            fail("irq does not return after hresetn with IRQ_STATUS.OVERRUN set");
        end
        reg_write(OVERRUN_COUNT, 32'hFFFF);
        reg_expect(OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT after a write");
        reg_write(IRQ_STATUS, 32'h1);
        ahb.idle(4);
        if (irq) begin
            fail("irq stays high after IRQ_STATUS.OVERRUN is cleared");
        end
        reg_write(IRQ_ENABLE, 32'h1F);
        sweep_resets(1'b0, 1'b0, 1'b1, 18, "hresetn");
        check_shadow("after the hresetn sweep");

        // A frame with no enabled entry gives no words and still counts as drained
        begin
            int drained;
            int first;
            int seen;
            while (source.position_of(arriving_symbol()) < source.frame_length() / 4
                   || source.position_of(arriving_symbol()) > 3 * source.frame_length() / 4) begin
                ahb.idle(50);
            end
            reg_read(FRAME_COUNT);
            drained = int'(read_value);
            channel_enable = 8'h00;
            for (int k = 0; k < 8; k++) begin
                reg_write(CHANNEL0 + 12'(4 * k), {23'h0, 1'b0, 1'b0, channel_number[k]});
            end
            seen = last_frame;
            commit(1'b1);
            first = epoch_first[epochs - 1];
            while (source.frame_of(arriving_symbol()) < first + 1
                   || source.position_of(arriving_symbol()) < source.frame_length() / 4) begin
                ahb.idle(100);
            end
            reg_read(FRAME_COUNT);
            if (int'(read_value) - drained != first - seen) begin
                fail($sformatf("FRAME_COUNT went from %0d to %0d over tx frames %0d to %0d, the last of them empty",
                               drained, read_value, seen + 1, first));
            end
            if (last_frame != first - 1) begin
                fail($sformatf("tx frame %0d gave words after a COMMIT from frame %0d with no enabled entry", last_frame, first));
            end

            // Entries back for the next frame
            channel_enable = 8'hFF;
            for (int k = 0; k < 8; k++) begin
                reg_write(CHANNEL0 + 12'(4 * k), {23'h0, 1'b1, 1'b0, channel_number[k]});
            end
            commit(1'b1);
            gaps_allowed = 1'b1;
        end

        // ENABLE falls while a frame waits in the drain: that frame is still delivered
        while (!in_frame) begin
            @(posedge clk);
        end
        gaps_allowed = 1'b0;
        ready_mode = READY_LOW;
        reg_write(CONTROL, 32'h0);
        ahb.idle(10);
        read_status();
        if (status[0] || sync_state(status) != 0 || status[3]) begin
            fail($sformatf("STATUS 0x%08h after ENABLE falls", status));
        end
        reg_expect(CARRIER_FREQUENCY, 32'h0, "after ENABLE falls");
        ready_mode = READY_STALLS;
        begin
            int seen;
            seen = frames_done;
            wait_frames(1, frame_us());
            ahb.idle(int'(frame_us() * 1500.0 / hclk_period));
            if (frames_done != seen + 1) begin
                fail($sformatf("%0d frames drained after ENABLE fell, not the one in the drain", frames_done - seen));
            end
        end
        finish_run();
        if (mismatches != 0) begin
            fail("the output stream differs from the original banking");
        end
    endtask


    // Correlation C at the peak of a preamble sent as `sent`, whose rails reach the correlator at
    // `rail` LSB turned by `quarter` quarter turns, against the programmed preamble. sat4(x >>> 5)
    // rounds toward minus infinity, so a negative rail counts one more than a positive one of the
    // same size.
    function automatic void preamble_correlation(input int rail, input int quarter, input logic [191:0] sent,
                                                 output int sum_re, output int sum_im);
        sum_re = 0;
        sum_im = 0;
        for (int m = 0; m < preamble_symbols(); m++) begin
            logic [1:0] own;
            logic [1:0] bits;
            int own_i;
            int own_q;
            int turned_i;
            int turned_q;
            int level_i;
            int level_q;
            own = preamble_bits(preamble_pattern, m);
            own_i = own[0] ? -1 : 1;
            own_q = own[1] ? -1 : 1;
            bits = preamble_bits(sent, m);
            turned_i = bits[0] ? -1 : 1;
            turned_q = bits[1] ? -1 : 1;
            for (int q = 0; q < quarter; q++) begin
                int previous_i;
                previous_i = turned_i;
                turned_i = -turned_q;
                turned_q = previous_i;
            end
            level_i = (turned_i * rail) >>> 5;
            level_q = (turned_q * rail) >>> 5;
            level_i = level_i > 7 ? 7 : level_i < -8 ? -8 : level_i;
            level_q = level_q > 7 ? 7 : level_q < -8 ? -8 : level_q;
            sum_re += own_i * level_i + own_q * level_q;
            sum_im += own_i * level_q - own_q * level_i;
        end
    endfunction

    function automatic int magnitude(input int value);
        return value < 0 ? -value : value;
    endfunction

    // Metric M of a clean preamble
    function automatic int preamble_metric(input int rail, input int quarter);
        int sum_re;
        int sum_im;
        preamble_correlation(rail, quarter, preamble_pattern, sum_re, sum_im);
        return magnitude(sum_re) + magnitude(sum_im);
    endfunction

    // Quadrant of a peak; a tie between |Re C| and |Im C| goes to the real axis
    function automatic int quadrant_of(input int sum_re, input int sum_im);
        if (magnitude(sum_re) >= magnitude(sum_im)) begin
            return sum_re >= 0 ? 0 : 2;
        end
        return sum_im >= 0 ? 1 : 3;
    endfunction

    // Preamble symbol bits turned by `quarter` quarter turns, (I, Q) to (-Q, I) each
    function automatic logic [1:0] turned_bits(input logic [1:0] bits, input int quarter);
        logic [1:0] turned;
        turned = bits;
        for (int q = 0; q < quarter; q++) begin
            turned = {turned[0], ~turned[1]};
        end
        return turned;
    endfunction

    // Poll STATUS until (STATUS & mask) == value, and return the tx symbol then arriving
    task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input real limit_us,
                               input string what, output longint arrived);
        real deadline;
        deadline = $realtime + limit_us * 1000.0;
        forever begin
            read_status();
            arrived = arriving_symbol();
            if ((status & mask) == value) begin
                break;
            end
            if ($realtime > deadline) begin
                fail($sformatf("%s not seen within %0.0f us (STATUS 0x%08h)", what, limit_us, status));
                break;
            end
        end
    endtask

    // Search with the signal on an odd bin and its neighbours in a null, lock with a window below
    // 64 symbols, a weaker decoy ahead of the preamble, the confirmation window, exact peaks, and
    // loss of lock when the signal leaves
    task automatic test_acquisition();
        longint closed;
        longint locked_at;
        longint candidate_at;
        longint confirmed;
        longint preamble_end;
        longint decoy_end;
        longint signal_off;
        longint unlocked_at;
        int rail;
        int frequency;
        int expected;
        default_settings();
        // One turn over the preamble from bin to bin, and 16 steps stay below 2^18. With P = 94 the
        // frame length is 2 modulo 4, so successive peaks meet two bank rotations of the correlator
        // and two of its four symbol classes are one row shorter.
        preamble_length = 94;
        bin_step = 11155;
        sync_threshold = 400;
        sync_window = 300;
        lock_window = 3;
        lock_on = 40;
        lock_off = 32;
        run_frames = 2;
        // Tracking with the acquisition loop's proportional gain and an integral gain of 1, so
        // the phase settles before the first preamble after lock and the metrics come out exact
        track_kp = 6;
        track_ki = 4;
        // Rails of 112 LSB sit in the middle of one correlator level (96 to 127)
        source.amplitude = 180.0;
        source.noise_on = 1'b0;
        set_offset(0.0, 9);
        plusarg_settings();
        rail = $rtoi(0.625 * source.amplitude);
        open_run();
        start_up();

        // Search and lock
        poll_status(32'h8, 32'h8, 100.0, "SEARCHING after ENABLE", closed);
        poll_status(32'h8, 32'h0, acquisition_us(), "the end of the search", closed);
        if (int'(status[7:4]) != expected_bin) begin
            fail($sformatf("search seeded bin %0d, the signal sits exactly on bin %0d", status[7:4], expected_bin));
        end
        poll_status(32'h1, 32'h1, 400.0 * symbol_us(), "LOCKED after the search", locked_at);
        note($sformatf("search ended at tx symbol %0d, bin %0d, locked %0d symbols later", closed, status[7:4], locked_at - closed));
        if (locked_at - closed < 62 || locked_at - closed > 70) begin
            fail($sformatf("LOCKED rises %0d symbols after the search with LOCK_WINDOW %0d, not after one 64-symbol window",
                           locked_at - closed, lock_window));
        end
        reg_read(CARRIER_FREQUENCY);
        frequency = int'({{12{read_value[19]}}, read_value[19:0]});
        if (frequency - bin_step > bin_step / 8 || bin_step - frequency > bin_step / 8) begin
            fail($sformatf("CARRIER_FREQUENCY %0d in lock, the offset is %0d", frequency, bin_step));
        end

        // Decoy with three symbols inverted, then the preamble 40 symbols after it
        source.decoy_flips = '0;
        source.decoy_flips[17] = 1'b1;
        source.decoy_flips[46] = 1'b1;
        source.decoy_flips[61] = 1'b1;
        source.decoy_start = source.symbol + 24;
        source.place(source.decoy_start + longint'(preamble_symbols()) + 40);
        decoy_end = source.decoy_start + longint'(preamble_symbols()) - 1;
        preamble_end = source.origin + longint'(preamble_symbols()) - 1;
        poll_status(32'h6, 32'h4, 400.0 * symbol_us(), "a candidate", candidate_at);
        poll_status(32'h6, 32'h6, real'(sync_window + 400) * symbol_us(), "sync", confirmed);
        note($sformatf("decoy ends at tx symbol %0d, preamble at %0d; candidate seen at %0d, sync at %0d",
                       decoy_end, preamble_end, candidate_at, confirmed));
        // The tx symbol estimate and the polling give a few symbols of uncertainty either way
        if (candidate_at < decoy_end - 4 || candidate_at > decoy_end + 4) begin
            fail($sformatf("the candidate comes at tx symbol %0d, the decoy ends at %0d", candidate_at, decoy_end));
        end
        if (confirmed < preamble_end + sync_window - 4 || confirmed > preamble_end + sync_window + 4) begin
            fail($sformatf("sync confirmed %0d symbols after the preamble, SYNC_WINDOW is %0d",
                           confirmed - preamble_end, sync_window));
        end

        // The candidate is the preamble, and every flywheel check sees the same metric
        expected = preamble_metric(rail, int'(status[9:8]));
        for (int frame = 0; frame <= run_frames; frame++) begin
            if (frame > 0) begin
                wait_frames(1, frame_us() * 3);
            end
            reg_read(PEAK);
            note($sformatf("PEAK %0d, ambiguity %0d", read_value, status[9:8]));
            if (int'(read_value) != expected) begin
                fail($sformatf("PEAK %0d %s, a clean preamble at rails of %0d LSB gives %0d",
                               read_value, frame == 0 ? "at sync" : "in sync", rail, expected));
            end
        end

        // A window longer than a frame acts as P + 96S - 1. Sync is lost at one missing preamble,
        // the next one is the candidate, and the carrier turns a quarter at the start of the
        // preamble after it. Confirmation comes one symbol before that preamble's peak, so the
        // flywheel gives the second frame its own ambiguity and both frames drain exact.
        begin
            int frame;
            int window_cap;
            longint candidate_end;
            longint turned_at;
            window_cap = preamble_symbols() + 96 * slot_length - 1;
            reg_write(SYNC_WINDOW, 32'(1) << 16 | 32'h7FF);
            frame = source.frame_of(source.symbol) + 1;
            while (source.symbol < source.slot_start(frame - 1) + 8) begin
                @(posedge adc_clk);
            end
            source.missing_first = frame;
            source.missing_last = frame;
            gaps_allowed = 1'b1;
            candidate_end = source.slot_start(frame + 1) - 1;
            while (source.symbol < source.slot_start(frame + 2) - longint'(preamble_symbols())) begin
                @(posedge adc_clk);
            end
            source.phase_deg += 90.0;
            turned_at = source.symbol;
            poll_status(32'h6, 32'h6, frame_us() * 2.0, "sync with a window longer than a frame", confirmed);
            note($sformatf("window 2047: candidate preamble ends at tx symbol %0d, carrier turned at %0d, sync at %0d",
                           candidate_end, turned_at, confirmed));
            if (confirmed - candidate_end < window_cap - 4 || confirmed - candidate_end > window_cap + 4) begin
                fail($sformatf("sync confirmed %0d symbols after the candidate with SYNC_WINDOW 2047, the cap P + 96S - 1 is %0d",
                               confirmed - candidate_end, window_cap));
            end
            wait_frame_count(frame + 2, "after a window longer than a frame");
            gaps_allowed = 1'b0;
            reg_write(SYNC_WINDOW, 32'(miss_limit) << 16 | 32'(sync_window));
        end

        // Signal off right after a frame, so the frame in progress is dropped at the loss of lock
        source.signal_on = 1'b0;
        gaps_allowed = 1'b1;
        signal_off = arriving_symbol();
        poll_status(32'h1, 32'h0, 400.0 * symbol_us(), "loss of LOCKED after the signal leaves", unlocked_at);
        note($sformatf("signal off at tx symbol %0d, LOCKED falls %0d symbols later", signal_off, unlocked_at - signal_off));
        if (unlocked_at - signal_off > 140) begin
            fail($sformatf("LOCKED falls %0d symbols after the signal leaves, more than two 64-symbol windows",
                           unlocked_at - signal_off));
        end
        finish_run();
        if (frames_exact < run_frames) begin
            fail($sformatf("only %0d exact frames", frames_exact));
        end
    endtask

    // A preamble sent in place of the programmed one for a single tx frame, from the data of the frame before
    task automatic send_preamble_once(input int frame, input logic [191:0] sent);
        logic [191:0] programmed;
        programmed = source.preamble;
        while (source.symbol < source.slot_start(frame - 1)) begin
            @(posedge adc_clk);
        end
        source.preamble = sent;
        while (source.symbol < source.slot_start(frame)) begin
            @(posedge adc_clk);
        end
        source.preamble = programmed;
    endtask

    // Equal rails and a held timing loop, then two preambles at a tie between quadrants. Symbols
    // with Q equal to I at zero offset and phase reach the carrier loop with equal rails, so its
    // error is zero in every symbol and the seed of bin 8 holds the frequency at zero for good.
    // The timing loop pulls in on its proportional term alone, and is then held with its
    // correction at zero, so the NCO steps exactly four samples an output, the rails stay where
    // the loop left them and every flywheel metric stays exact.
    task automatic test_exact_rails();
        int rail;
        int expected;
        int hold_symbols;
        int polls;
        int nonzero;
        int last_tie;
        longint held_at;
        default_settings();
        // The preamble's Q bits on both rails. Rails of 112 LSB reach the correlator as levels 3
        // and -4, so |Re C| = |Im C| needs 3 times the positive symbols and 4 times the negative
        // ones to add up to a multiple of 7. This pattern has 32 of each.
        preamble_length = 64;
        for (int m = 0; m < 96; m++) begin
            preamble_pattern[2 * m +: 2] = {2{preamble_pattern[2 * m + 1]}};
        end
        // About one turn over the preamble from bin to bin, so bins 7 and 9 sit in a null
        bin_step = 16383;
        sync_threshold = 320;
        sync_window = 64;
        lock_window = 6;
        // An integral gain of 1, so that any error moves the frequency word for good
        carrier_ki = 4;
        track_ki = 4;
        run_frames = 3;
        hold_symbols = 1200;
        source.amplitude = 180.0;
        source.noise_on = 1'b0;
        source.signal_on = 1'b0;
        source.diagonal = 1'b1;
        source.phase_deg = 0.0;
        set_offset(0.0, 8);
        plusarg_settings();
        void'($value$plusargs("hold=%d", hold_symbols));
        rail = $rtoi(0.625 * source.amplitude);
        open_run();

        // A silent input leaves the timing integral at zero, and a shift of 31 rounds every
        // error to zero, so the integral stays there
        reg_write(TIMING_GAINS, 32'h0000_1F04);
        source.signal_on = 1'b1;
        start_up();
        held_at = arriving_symbol() + longint'(hold_symbols);
        while (arriving_symbol() < held_at) begin
            ahb.idle(50);
        end
        reg_write(TIMING_GAINS, 32'h0000_1F1F);
        note($sformatf("timing loop held at tx symbol %0d", arriving_symbol()));

        wait_sync(acquisition_us());
        if (status[7:4] != 4'd8 || status[9:8] != 2'd0) begin
            fail($sformatf("STATUS 0x%08h in sync: the signal sits exactly on bin 8 at zero phase", status));
        end

        // The metric at sync, then the frequency over a few frames. Noise alike on both rails
        // varies the filter sums, so that a fault in the rounding of one rail shows.
        expected = preamble_metric(rail, 0);
        reg_read(PEAK);
        if (int'(read_value) != expected) begin
            fail($sformatf("PEAK %0d at sync with the timing loop held, a clean preamble at rails of %0d LSB gives %0d",
                           read_value, rail, expected));
        end
        polls = 0;
        nonzero = 0;
        source.noise_on = 1'b1;
        for (int frame = 0; frame < run_frames; frame++) begin
            int target;
            target = frames_done + 1;
            while (frames_done < target) begin
                reg_read(CARRIER_FREQUENCY);
                polls++;
                if (read_value != 32'h0) begin
                    nonzero++;
                    if (nonzero <= 4) begin
                        fail($sformatf("CARRIER_FREQUENCY 0x%08h with equal rails, not zero", read_value));
                    end
                end
                ahb.idle(20);
            end
        end
        source.noise_on = 1'b0;
        note($sformatf("CARRIER_FREQUENCY zero in %0d of %0d polls", polls - nonzero, polls));

        // The first 32 preamble symbols turned back a quarter and the last `ahead` turned on one
        // give |Re C| = |Im C|, which the quadrant rule gives to the real axis
        for (int ahead = 0; ahead < 2; ahead++) begin
            logic [191:0] sent;
            int sum_re;
            int sum_im;
            int frame;
            int peak;
            longint peak_at;
            sent = preamble_pattern;
            for (int m = 0; m < preamble_symbols(); m++) begin
                if (m < 32) begin
                    sent[2 * m +: 2] = turned_bits(preamble_bits(preamble_pattern, m), 3);
                end else if (m >= preamble_symbols() - ahead) begin
                    sent[2 * m +: 2] = turned_bits(preamble_bits(preamble_pattern, m), 1);
                end
            end
            preamble_correlation(rail, 0, sent, sum_re, sum_im);
            if (magnitude(sum_re) != magnitude(sum_im) || magnitude(sum_re) + magnitude(sum_im) < sync_threshold) begin
                fail($sformatf("bench: the turned preamble gives Re C %0d, Im C %0d, no tie above the threshold", sum_re, sum_im));
            end
            frame = source.frame_of(source.symbol) + 1;
            send_preamble_once(frame, sent);
            peak_at = source.slot_start(frame) + 16;
            while (arriving_symbol() < peak_at) begin
                ahb.idle(20);
            end
            reg_read(PEAK);
            peak = int'(read_value);
            read_status();
            note($sformatf("tx frame %0d: preamble at Re C %0d, Im C %0d, PEAK %0d, ambiguity %0d",
                           frame, sum_re, sum_im, peak, status[9:8]));
            if (peak != magnitude(sum_re) + magnitude(sum_im)) begin
                fail($sformatf("PEAK %0d at a tie, Re C %0d, Im C %0d", peak, sum_re, sum_im));
            end
            if (int'(status[9:8]) != quadrant_of(sum_re, sum_im)) begin
                fail($sformatf("ambiguity %0d after a peak at Re C %0d, Im C %0d, the quadrant rule gives %0d",
                               status[9:8], sum_re, sum_im, quadrant_of(sum_re, sum_im)));
            end
            last_tie = frame;
        end
        wait_frame_count(last_tie, "after the ties");
        finish_run();
        if (frames_exact < run_frames + 3 || mismatches != 0) begin
            fail($sformatf("%0d exact frames, %0d mismatches with the original banking", frames_exact, mismatches));
        end
    endtask

    // COMMIT in sync of a FRAME whose P differs from the active one only above 96. Nothing
    // effective changes, so sync is held and every frame drains exact, with none left out.
    task automatic commit_preamble_in_sync(input int written);
        int first;
        int previous;
        previous = preamble_length;
        while (source.position_of(arriving_symbol()) < source.frame_length() / 4
               || source.position_of(arriving_symbol()) > source.frame_length() / 2) begin
            ahb.idle(50);
        end
        reg_write(IRQ_STATUS, 32'h1F);
        preamble_length = written;
        reg_write(FRAME, 32'(slot_length) << 16 | 32'(preamble_length));
        commit(1'b1);
        first = epoch_first[epochs - 1];
        wait_frame_count(first + 1, $sformatf("after a COMMIT of P = %0d in sync", written));
        read_status();
        reg_read(IRQ_STATUS);
        if (sync_state(status) != 3 || read_value[IRQ_SYNC_LOST]) begin
            fail($sformatf("a COMMIT in sync of P = %0d over P = %0d drops sync: STATUS 0x%08h, IRQ_STATUS 0x%08h",
                           written, previous, status, read_value));
        end
        reg_expect(FRAME, 32'(slot_length) << 16 | 32'(preamble_length), "FRAME after a COMMIT in sync");
    endtask

    // PREAMBLE_LENGTH above 96 acts as 96: a search and frames at P = 97, then COMMITs in sync
    // of P = 127, of 96 and of 97 over that 96, with every frame exact
    task automatic test_preamble_above_96();
        default_settings();
        preamble_length = 97;
        slot_length = 5;
        bin_step = 32'h1555;
        random_offset(1, 14);
        sync_threshold = 504;
        lock_window = 8;
        sync_window = 64;
        plusarg_settings();
        open_run();
        start_up();
        measure_search();
        wait_sync(acquisition_us());
        wait_frames(1, frame_us() * 3);

        commit_preamble_in_sync(127);
        commit_preamble_in_sync(96);
        commit_preamble_in_sync(97);
        finish_run();
        if (frames_exact < 10 || frames_unchecked != 0 || mismatches != 0) begin
            fail($sformatf("%0d exact frames, %0d not checked, %0d mismatches with the original banking",
                           frames_exact, frames_unchecked, mismatches));
        end
    endtask

    // adc_rst_n gaps in sync
    int      gap_frames [$];
    int      last_sync_frame = -1000;
    int      gap_edges = 0;
    int      gap_edge_counts [$];
    string   gap_reports [$];

    always @(posedge adc_clk) begin
        if (!adc_rst_n) begin
            gap_edges <= gap_edges + 1;
        end
    end

    // Time at which the device registers the centre sample of tx symbol n. The source makes
    // sample m - 1 at the adc_clk edge after which its count reads m, and the ADC register takes
    // it at the next edge.
    task automatic symbol_centre_time(input longint n, output realtime at);
        longint centre;
        realtime taken;
        @(posedge adc_clk);
        taken = $realtime;
        #1.0;
        centre = 8 * n + longint'($rtoi(8.0 * source.timing + 0.5));
        at = taken + real'(centre - source.sample + 2) * adc_period;
    endtask

    task automatic preamble_end_time(input int frame, output realtime at);
        symbol_centre_time(source.slot_start(frame) - 1, at);
    endtask

    task automatic preamble_start_time(input int frame, output realtime at);
        symbol_centre_time(source.slot_start(frame) - longint'(preamble_symbols()), at);
    endtask

    // Where sync may return after adc_rst_n alone, in symbols from its rise at the pins to the centre
    // of a preamble's first symbol as the device registers it. These bounds already allow for the
    // FIFO's release, the matched filter and the clock phases, so the bench adds no margin to them.
    localparam real GAP_LOST_BELOW = 13.0;
    localparam real GAP_SYNC_ABOVE = 16.0;

    // Later preambles watched for sync once the one that must give it has passed
    localparam int GAP_LATE_PREAMBLES = 2;

    // Checks after adc_rst_n alone, with tx frame gap_frame holding the gap
    task automatic resync_after_adc_gap(input int gap_frame, input realtime gap_end, input string what,
                                        output logic carry_on);
        longint  gap_symbol;
        realtime first_start;
        real     after [$];
        int      expected;
        int      check_from;
        longint  deadline;
        logic    dropped;
        logic    found;
        int      sync_frame;
        real     start;
        string   verdict;

        carry_on = 1'b0;
        gap_symbol = arriving_symbol();

        // Sync dropped
        dropped = 1'b0;
        while (!dropped && arriving_symbol() < gap_symbol + 32) begin
            read_status();
            dropped = sync_state(status) != 3;
            ahb.idle(20);
        end
        if (!dropped) begin
            fail($sformatf("frame sync stays in sync after %s", what));
        end

        // Preamble starts after the gap, up to the first beyond the bound and the late ones
        preamble_start_time(gap_frame + 1, first_start);
        expected = -1;
        while (expected < 0 || after.size() <= expected + GAP_LATE_PREAMBLES) begin
            after.push_back((first_start - gap_end) / (8.0 * adc_period) + real'(after.size() * source.frame_length()));
            if (expected < 0 && after[$] > GAP_SYNC_ABOVE) begin
                expected = after.size() - 1;
            end
        end
        expected += gap_frame + 1;

        // Sync by the first preamble beyond the bound
        // Frame sync confirms a window after the peak on a preamble's last symbol, and 40 more
        // symbols cover the correlator's latency and the polling
        deadline = source.slot_start(expected) + longint'(sync_window) + 40;
        found = 1'b0;
        forever begin
            read_status();
            if (sync_state(status) == 3) begin
                found = 1'b1;
                break;
            end
            if (arriving_symbol() > deadline) begin
                break;
            end
            ahb.idle(100);
        end
        if (!found) begin
            fail($sformatf("no sync by tx frame %0d's preamble, which starts %0.1f symbols after %s (STATUS 0x%08h)",
                           expected, after[expected - gap_frame - 1], what, status));

            // Where sync returns, for the log
            deadline = source.slot_start(expected + GAP_LATE_PREAMBLES) + longint'(sync_window) + 40;
            forever begin
                read_status();
                if (sync_state(status) == 3) begin
                    found = 1'b1;
                    break;
                end
                if (arriving_symbol() > deadline) begin
                    break;
                end
                ahb.idle(100);
            end
        end
        if (!found) begin
            fail($sformatf("no sync by tx frame %0d's preamble after %s", expected + GAP_LATE_PREAMBLES, what));
            gap_reports.push_back($sformatf("%s: no sync by tx frame %0d", what, expected + GAP_LATE_PREAMBLES));
            return;
        end

        // Which preamble gave it
        sync_frame = source.frame_of(arriving_symbol() - longint'(sync_window));
        if (sync_frame > gap_frame && sync_frame - gap_frame - 1 < after.size()) begin
            start = after[sync_frame - gap_frame - 1];
            verdict = $sformatf("preamble %0d after the gap, starting %0.1f symbols after it",
                                sync_frame - gap_frame, start);
            for (int i = 0; i < sync_frame - gap_frame - 1; i++) begin
                verdict = {verdict, $sformatf("%s%0.1f", i == 0 ? ", those before it from " : ", ", after[i])};
            end
            if (start < GAP_LOST_BELOW) begin
                fail($sformatf("sync on tx frame %0d's preamble, which starts %0.1f symbols after %s, fewer than %0.0f",
                               sync_frame, start, what, GAP_LOST_BELOW));
            end
        end else begin
            verdict = "not a preamble after the gap";
            fail($sformatf("in sync on tx frame %0d after %s, which holds or precedes the gap", sync_frame, what));
        end
        if (sync_frame > expected) begin
            fail($sformatf("in sync on tx frame %0d after %s, past tx frame %0d", sync_frame, what, expected));
        end
        note($sformatf("in sync again on tx frame %0d's preamble, %s", sync_frame, verdict));
        gap_reports.push_back($sformatf("%s: sync on tx frame %0d (%s), tx frame %0d at the latest",
                                        what, sync_frame, verdict, expected));

        // Frames since the last sync
        // Every frame that drains must be exact. The gap's own frame and those whose preamble starts
        // too soon must not drain. Those ahead of the gap must, and so must the one that gave sync
        // and, where sync came late, every frame from the first preamble past the bound on.
        deadline = source.slot_start(sync_frame + 1) + 64;
        while (last_drained < sync_frame && arriving_symbol() < deadline) begin
            ahb.idle(50);
        end
        check_from = last_sync_frame > -1000 ? last_sync_frame : gap_frame;
        for (int frame = check_from; frame <= sync_frame; frame++) begin
            logic lost;
            logic needed;
            lost = frame == gap_frame;
            if (frame > gap_frame && frame - gap_frame - 1 < after.size()) begin
                start = after[frame - gap_frame - 1];
                lost = start < GAP_LOST_BELOW;
            end
            needed = !lost && (frame < gap_frame || frame == sync_frame || frame >= expected);
            if (lost && drained_frames.exists(frame)) begin
                if (frame == gap_frame) begin
                    fail($sformatf("tx frame %0d drains, and it holds %s", frame, what));
                end else begin
                    fail($sformatf("tx frame %0d drains, and its preamble starts %0.1f symbols after %s",
                                   frame, start, what));
                end
            end
            if (needed && !drained_frames.exists(frame)) begin
                fail($sformatf("tx frame %0d never drained (%s)", frame, what));
            end
            if (drained_frames.exists(frame) && !exact_frames.exists(frame)) begin
                fail($sformatf("tx frame %0d does not drain exact (%s)", frame, what));
            end
        end
        last_sync_frame = sync_frame;
        carry_on = 1'b1;
    endtask

    // adc_rst_n low for low_ns from offset symbols after the centre of the last preamble symbol,
    // in sync and after the frame that last gave sync. The gap's own frame is lost.
    task automatic adc_gap_at_preamble(input real offset, input real low_ns, output logic carry_on);
        int      frame;
        realtime preamble_end;
        realtime start;
        string   what;

        carry_on = 1'b0;
        frame = source.frame_of(source.symbol);
        if (frame < last_sync_frame + 1) begin
            frame = last_sync_frame + 1;
        end
        forever begin
            preamble_end_time(frame, preamble_end);
            // A quarter sample after the edge, to keep clear of it
            start = preamble_end + offset * 8.0 * adc_period + adc_period / 4.0;
            if (start > $realtime + 2000.0) begin
                break;
            end
            frame++;
        end
        what = $sformatf("adc_rst_n of %0.0f ns from %0.2f symbols after tx frame %0d's last preamble symbol",
                         low_ns, offset, frame);

        #(start - $realtime - 1000.0);
        read_status();
        if (sync_state(status) != 3) begin
            fail($sformatf("bench: not in sync ahead of %s (STATUS 0x%08h)", what, status));
            return;
        end
        gaps_allowed = 1'b1;
        gap_frames.push_back(frame);
        #(start - $realtime);
        note(what);
        adc_rst_n = 1'b0;
        #(low_ns);
        adc_rst_n = 1'b1;
        resync_after_adc_gap(frame, $realtime, what, carry_on);
    endtask

    // adc_rst_n in sync around the end of a preamble: at its minimum length from one symbol
    // before the last preamble symbol's centre to four after it, and for 28 samples from
    // symbol 70 of the preamble on. The next preamble starts about 480 symbols after each gap,
    // so sync returns on it and that frame drains exact.
    task automatic test_adc_gap_preamble();
        real  short_starts [6] = '{-1.0, 0.0, 1.0, 2.0, 3.0, 4.0};
        real  long_starts [3] = '{70.6, 72.6, 76.7};
        logic carry_on;
        default_settings();
        preamble_length = 96;
        slot_length = 5;
        bin_step = 32'h1555;
        random_offset(1, 14);
        sync_threshold = 504;
        lock_window = 8;
        sync_window = 64;
        miss_limit = 3;
        plusarg_settings();
        open_run();
        start_up();
        wait_sync(acquisition_us());
        wait_frames(1, frame_us() * 3);

        carry_on = 1'b1;
        foreach (short_starts[i]) begin
            if (carry_on) begin
                adc_gap_at_preamble(short_starts[i], 4.0 * adc_period, carry_on);
            end
        end
        foreach (long_starts[i]) begin
            if (carry_on) begin
                adc_gap_at_preamble(long_starts[i] - real'(preamble_symbols() - 1), 1917.0, carry_on);
            end
        end

        // Frames after the last gap follow on
        gaps_allowed = 1'b0;
        wait_frames(1, frame_us() * 2);
        finish_run();
        foreach (gap_reports[g]) begin
            $display("GAP %s", gap_reports[g]);
        end
        if (gap_frames.size() != 9) begin
            fail($sformatf("bench: %0d of the 9 gaps made", gap_frames.size()));
        end
        if (frames_unchecked != 0 || mismatches != 0) begin
            fail($sformatf("%0d frames not exact, %0d mismatches with the original banking", frames_unchecked, mismatches));
        end
    endtask

    // adc_rst_n low for low_ns from `ahead` symbols before the centre of a preamble's first
    // symbol, in the frame after the one that last gave sync, which must drain whole first
    task automatic adc_gap_before_preamble(input real ahead, input real low_ns, output logic carry_on);
        int      frame;
        realtime preamble_start;
        realtime start;
        int      edges;
        string   what;

        carry_on = 1'b0;
        frame = source.frame_of(source.symbol) + 1;
        if (frame < last_sync_frame + 2) begin
            frame = last_sync_frame + 2;
        end
        forever begin
            preamble_start_time(frame, preamble_start);
            // A quarter sample after the edge, as for the gaps at a preamble's end
            start = preamble_start - ahead * 8.0 * adc_period + adc_period / 4.0;
            if (start > $realtime + 2000.0) begin
                break;
            end
            frame++;
        end

        #(start - $realtime - 1000.0);
        read_status();
        if (sync_state(status) != 3) begin
            fail($sformatf("bench: not in sync ahead of the gap before tx frame %0d's preamble (STATUS 0x%08h)",
                           frame, status));
            return;
        end
        gaps_allowed = 1'b1;
        gap_frames.push_back(frame - 1);
        #(start - $realtime);
        gap_edges = 0;
        adc_rst_n = 1'b0;
        #(low_ns);
        adc_rst_n = 1'b1;
        edges = gap_edges;
        gap_edge_counts.push_back(edges);
        what = $sformatf("adc_rst_n of %0.0f ns (%0d adc_clk edges) from %0.1f symbols before tx frame %0d's preamble",
                         low_ns, edges, ahead, frame);
        note(what);
        resync_after_adc_gap(frame - 1, $realtime, what, carry_on);
    endtask

    // adc_rst_n alone in sync, 17 to 300 symbols ahead of a preamble, for 4 to 14 adc_clk periods
    // and so every count of lost samples modulo eight. Sync returns on that preamble. A last gap
    // ends about 11 symbols ahead of a preamble, which is lost, and sync returns on the next one.
    task automatic test_adc_gap_timing();
        real  ahead [11];
        real  low_ns [11];
        logic carry_on;
        logic [7:0] residues;

        // Gaps 0 to 2 repeat placements that failed on release 1.3.2, gap 0 in tdmr and gap 1 in tdmr-bins4
        ahead[0] = 18.1;
        low_ns[0] = 395.0;
        ahead[1] = 18.9;
        low_ns[1] = 378.0;
        ahead[2] = 28.5;
        low_ns[2] = 895.0;
        ahead[3] = 62.0;
        low_ns[3] = 4.3 * adc_period;
        ahead[4] = 101.0;
        low_ns[4] = 6.6 * adc_period;
        ahead[5] = 139.5;
        low_ns[5] = 7.2 * adc_period;
        ahead[6] = 181.0;
        low_ns[6] = 8.5 * adc_period;
        ahead[7] = 218.5;
        low_ns[7] = 9.4 * adc_period;
        ahead[8] = 252.0;
        low_ns[8] = 10.7 * adc_period;
        ahead[9] = 296.0;
        low_ns[9] = 11.1 * adc_period;
        ahead[10] = 12.6;
        low_ns[10] = 12.4 * adc_period;

        default_settings();
        preamble_length = 96;
        slot_length = 5;
        bin_step = 32'h1555;
        random_offset(1, 14);
        sync_threshold = 504;
        lock_window = 8;
        sync_window = 64;
        miss_limit = 3;
        source.amplitude = 178.0;
        source.noise_on = 1'b0;
        plusarg_settings();
        open_run();
        start_up();
        wait_sync(acquisition_us());

        carry_on = 1'b1;
        foreach (ahead[i]) begin
            if (carry_on) begin
                adc_gap_before_preamble(ahead[i], low_ns[i], carry_on);
            end
        end

        // Frames after the last gap follow on
        gaps_allowed = 1'b0;
        wait_frames(1, frame_us() * 2);
        finish_run();
        foreach (gap_reports[g]) begin
            $display("GAP %s", gap_reports[g]);
        end

        residues = '0;
        foreach (gap_edge_counts[g]) begin
            residues[gap_edge_counts[g] % 8] = 1'b1;
        end
        if (gap_frames.size() != $size(ahead)) begin
            fail($sformatf("bench: %0d of the %0d gaps made", gap_frames.size(), $size(ahead)));
        end else if (residues != 8'hFF) begin
            fail($sformatf("bench: the gaps' adc_clk edge counts modulo 8 cover only %b", residues));
        end
        if (frames_unchecked != 0 || mismatches != 0) begin
            fail($sformatf("%0d frames not exact, %0d mismatches with the original banking", frames_unchecked, mismatches));
        end
    endtask

    task automatic run_test();
        case (test)
            "workload":         test_workload();
            "drain_channels":   test_drain_channels();
            "resets_core":      test_resets_core();
            "reset_adc":        test_reset_adc();
            "low_snr":          test_low_snr();
            "flywheel_overrun": test_flywheel_overrun();
            "search_restart":   test_search_restart();
            "acquisition":      test_acquisition();
            "exact_rails":      test_exact_rails();
            "preamble_above_96": test_preamble_above_96();
            "adc_gap_preamble": test_adc_gap_preamble();
            "adc_gap_timing":   test_adc_gap_timing();
            default:            fail($sformatf("no test named %s", test));
        endcase
    endtask

    // Watchdog
    real watchdog_us = 12000.0;
    int  seed = 1;

    initial begin
        for (int i = 0; i < 64; i++) begin
            shadow[i] = '0;
            shadow_known[i] = 1'b0;
        end
        for (int k = 0; k < 8; k++) begin
            channel_number[k] = '0;
        end
        for (int e = 0; e < MAX_EPOCHS; e++) begin
            epoch_settings[e] = '0;
            epoch_first[e] = 0;
        end
        for (int i = 0; i < MAX_WORDS; i++) begin
            expected_words[i] = '0;
        end
        fill_register_tables();
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("power_on=%d", power_on));

        // Each run draws its own offsets, phases, data and noise from the seed and its name
        bench_seed = 64'(seed);
        for (int i = 0; i < test.len(); i++) begin
            bench_seed = mix64(bench_seed ^ 64'(test[i]));
        end
        source.data_seed = bench_seed[31:0];
        source.noise_seed = mix64(bench_seed + 64'h4E4F_4953_45);
        fork
            begin
                #(watchdog_us * 1000.0);
                $display("BENCH FAIL watchdog: %s still running after %0.0f us", test, watchdog_us);
                $finish;
            end
        join_none
        run_test();
        finish();
    end

endmodule
