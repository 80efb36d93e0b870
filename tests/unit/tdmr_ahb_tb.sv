// Unit testbench of the host interface: AHB master, register model and reset sweeps
`timescale 1ns / 1ps

module tdmr_ahb_tb;

    localparam real CLK_PERIOD = 9.708;
    localparam real HCLK_PERIOD = 20.0;
    localparam real HRESET_MINIMUM = 80.0;
    localparam real CORE_RESET_MINIMUM = 272.0;
    localparam int ERROR_WINDOW_LIMIT = 12;

    localparam logic [11:0] ID_ADDRESS = 12'h000;
    localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
    localparam logic [11:0] STATUS_ADDRESS = 12'h008;
    localparam logic [11:0] COMMIT_ADDRESS = 12'h00C;
    localparam logic [11:0] FRAME_ADDRESS = 12'h010;
    localparam logic [11:0] INTERLEAVE_ADDRESS = 12'h014;
    localparam logic [11:0] QUANT_ADDRESS = 12'h018;
    localparam logic [11:0] CHANNEL_ADDRESS = 12'h020;
    localparam logic [11:0] PREAMBLE_ADDRESS = 12'h040;
    localparam logic [11:0] SYNC_ADDRESS = 12'h060;
    localparam logic [11:0] SYNC_WINDOW_ADDRESS = 12'h064;
    localparam logic [11:0] SEARCH_ADDRESS = 12'h068;
    localparam logic [11:0] LOCK_ADDRESS = 12'h06C;
    localparam logic [11:0] LOCK_TIMEOUT_ADDRESS = 12'h070;
    localparam logic [11:0] CARRIER_GAINS_ADDRESS = 12'h074;
    localparam logic [11:0] TIMING_GAINS_ADDRESS = 12'h078;
    localparam logic [11:0] INPUT_ADDRESS = 12'h07C;
    localparam logic [11:0] IQ_CORRECTION_ADDRESS = 12'h080;
    localparam logic [11:0] SYNC_TIMEOUT_ADDRESS = 12'h084;
    localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h090;
    localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h094;
    localparam logic [11:0] OVERRUN_COUNT_ADDRESS = 12'h098;
    localparam logic [11:0] FRAME_COUNT_ADDRESS = 12'h09C;
    localparam logic [11:0] CARRIER_FREQUENCY_ADDRESS = 12'h0A0;
    localparam logic [11:0] PEAK_ADDRESS = 12'h0A4;
    localparam logic [31:0] ID_VALUE = 32'h5444_4D52;

    // Clocks and reset pins
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n_pin = 1'b0;
    logic hresetn_pin = 1'b0;
    logic rst_n;
    logic hrst_n;
    real clock_phase;
    int seed = 1;
    string test_name = "all";

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        clock_phase = real'($urandom_range(0, 9707)) / 1000.0;
        #(clock_phase);
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    tdmr_reset_sync u_core_reset (
        .clk      (clk),
        .rst_n_in (rst_n_pin),
        .test_mode(1'b0),
        .rst_n_out(rst_n)
    );

    tdmr_reset_sync u_hclk_reset (
        .clk      (hclk),
        .rst_n_in (hresetn_pin),
        .test_mode(1'b0),
        .rst_n_out(hrst_n)
    );

    // AHB master side
    logic        hsel = 1'b0;
    logic [11:0] haddr = 12'd0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'b010;
    logic [31:0] hwdata = 32'd0;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;

    // Register fields
    logic         enable;
    logic [4:0]   carrier_kp;
    logic [4:0]   carrier_ki;
    logic [4:0]   track_kp;
    logic [4:0]   track_ki;
    logic [5:0]   lock_on;
    logic [5:0]   lock_off;
    logic [3:0]   lock_window;
    logic [19:0]  lock_timeout;
    logic [19:0]  sync_timeout;
    logic [15:0]  bin_step;
    logic [15:0]  sync_threshold;
    logic [10:0]  sync_window;
    logic [3:0]   miss_limit;
    logic [4:0]   timing_kp;
    logic [4:0]   timing_ki;
    logic [3:0]   dc_shift;
    logic [9:0]   iq_gain;
    logic [9:0]   iq_phase;
    logic [6:0]   preamble_length;
    logic [11:0]  slot_length;
    logic [191:0] preamble;
    logic [9:0]   rows;
    logic [9:0]   columns;
    logic [3:0]   quant_shift;
    logic [55:0]  channel_number;
    logic [7:0]   channel_enable;
    logic         resync;

    // Status and events, driven on the falling edge of clk
    logic         locked = 1'b0;
    logic         searching = 1'b0;
    logic [3:0]   best_bin = 4'd0;
    logic [1:0]   sync_state = 2'd0;
    logic [1:0]   ambiguity = 2'd0;
    logic         draining = 1'b0;
    logic         in_sync = 1'b0;
    logic [19:0]  carrier_frequency = 20'd0;
    logic [15:0]  peak_metric = 16'd0;
    logic [5:0]   events = 6'd0;
    logic         frame_start = 1'b0;

    tdmr_ahb dut (
        .hclk                (hclk),
        .hresetn             (hresetn_pin),
        .hrst_n              (hrst_n),
        .hsel                (hsel),
        .haddr               (haddr),
        .htrans              (htrans),
        .hwrite              (hwrite),
        .hsize               (hsize),
        .hwdata              (hwdata),
        .hready              (hreadyout),
        .hreadyout           (hreadyout),
        .hresp               (hresp),
        .hrdata              (hrdata),
        .irq                 (irq),
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .test_mode           (1'b0),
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
        .timing_kp           (timing_kp),
        .timing_ki           (timing_ki),
        .dc_shift            (dc_shift),
        .iq_gain             (iq_gain),
        .iq_phase            (iq_phase),
        .preamble_length     (preamble_length),
        .slot_length         (slot_length),
        .preamble            (preamble),
        .rows                (rows),
        .columns             (columns),
        .quant_shift         (quant_shift),
        .channel_number      (channel_number),
        .channel_enable      (channel_enable),
        .resync              (resync),
        .locked              (locked),
        .searching           (searching),
        .best_bin            (best_bin),
        .sync_state          (sync_state),
        .ambiguity           (ambiguity),
        .draining            (draining),
        .in_sync             (in_sync),
        .carrier_frequency   (carrier_frequency),
        .peak_metric         (peak_metric),
        .lock_event          (events[1]),
        .sync_event          (events[2]),
        .sync_lost_event     (events[3]),
        .search_restart_event(events[4]),
        .overrun_event       (events[0]),
        .frame_drained_event (events[5]),
        .frame_start         (frame_start)
    );

    // Failures
    int failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    endtask

    // Register model
    logic [31:0] expected [1024];
    logic [31:0] active [1024];
    logic        commit_pending = 1'b0;
    logic [4:0]  irq_status = 5'd0;
    logic [15:0] overrun_count = 16'd0;
    logic [15:0] frame_count = 16'd0;

    function automatic logic [31:0] writable(input logic [11:0] address);
        if (address >= CHANNEL_ADDRESS && address < CHANNEL_ADDRESS + 12'h020) begin
            return 32'h0000_017F;
        end
        if (address >= PREAMBLE_ADDRESS && address < PREAMBLE_ADDRESS + 12'h018) begin
            return 32'hFFFF_FFFF;
        end
        case (address)
            CONTROL_ADDRESS: return 32'h0000_0001;
            FRAME_ADDRESS: return 32'h0FFF_007F;
            INTERLEAVE_ADDRESS: return 32'h03FF_03FF;
            QUANT_ADDRESS: return 32'h0000_000F;
            SYNC_ADDRESS: return 32'h0000_FFFF;
            SYNC_WINDOW_ADDRESS: return 32'h000F_07FF;
            SEARCH_ADDRESS: return 32'h0000_FFFF;
            LOCK_ADDRESS: return 32'h000F_3F3F;
            LOCK_TIMEOUT_ADDRESS: return 32'h000F_FFFF;
            CARRIER_GAINS_ADDRESS: return 32'h1F1F_1F1F;
            TIMING_GAINS_ADDRESS: return 32'h0000_1F1F;
            INPUT_ADDRESS: return 32'h0000_000F;
            IQ_CORRECTION_ADDRESS: return 32'h03FF_03FF;
            SYNC_TIMEOUT_ADDRESS: return 32'h000F_FFFF;
            IRQ_ENABLE_ADDRESS: return 32'h0000_001F;
            default: return 32'd0;
        endcase
    endfunction

    function automatic logic [31:0] reset_value(input logic [11:0] address);
        case (address)
            FRAME_ADDRESS: return 32'h0A00_0060;
            INTERLEAVE_ADDRESS: return 32'h0020_0010;
            QUANT_ADDRESS: return 32'h0000_0002;
            SYNC_ADDRESS: return 32'h0000_01C0;
            SYNC_WINDOW_ADDRESS: return 32'h0003_0100;
            SEARCH_ADDRESS: return 32'h0000_1555;
            LOCK_ADDRESS: return 32'h000A_1518;
            LOCK_TIMEOUT_ADDRESS: return 32'h0000_4000;
            CARRIER_GAINS_ADDRESS: return 32'h0004_0206;
            TIMING_GAINS_ADDRESS: return 32'h0000_0A04;
            SYNC_TIMEOUT_ADDRESS: return 32'h0008_0000;
            default: return 32'd0;
        endcase
    endfunction

    function automatic logic frame_setting(input logic [11:0] address);
        return address == FRAME_ADDRESS || address == INTERLEAVE_ADDRESS || address == QUANT_ADDRESS
            || (address >= CHANNEL_ADDRESS && address < CHANNEL_ADDRESS + 12'h020)
            || (address >= PREAMBLE_ADDRESS && address < PREAMBLE_ADDRESS + 12'h018);
    endfunction

    function automatic logic [11:0] address_of(input int word);
        return 12'(word * 4);
    endfunction

    task automatic model_reset();
        for (int word = 0; word < 1024; word++) begin
            expected[word] = reset_value(address_of(word));
            active[word] = reset_value(address_of(word));
        end
        commit_pending = 1'b0;
        irq_status = 5'd0;
        overrun_count = 16'd0;
        frame_count = 16'd0;
    endtask

    task automatic model_apply();
        for (int word = 0; word < 1024; word++) begin
            if (frame_setting(address_of(word))) begin
                active[word] = expected[word];
            end
        end
        commit_pending = 1'b0;
    endtask

    // A write as the register file takes it
    task automatic model_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] mask;
        mask = writable(address);
        if (mask != 0) begin
            expected[address[11:2]] = data & mask;
        end
        case (address)
            COMMIT_ADDRESS: begin
                if (data[0]) begin
                    commit_pending = 1'b1;
                    if (!in_sync) begin
                        model_apply();
                    end
                end
            end
            IRQ_STATUS_ADDRESS: irq_status = irq_status & ~data[4:0];
            OVERRUN_COUNT_ADDRESS: overrun_count = 16'd0;
            default: ;
        endcase
    endtask

    function automatic logic [31:0] model_read(input logic [11:0] address);
        case (address)
            ID_ADDRESS: return ID_VALUE;
            STATUS_ADDRESS: return {20'd0, commit_pending, draining, ambiguity, best_bin, searching, sync_state, locked};
            IRQ_STATUS_ADDRESS: return {27'd0, irq_status};
            OVERRUN_COUNT_ADDRESS: return {16'd0, overrun_count};
            FRAME_COUNT_ADDRESS: return {16'd0, frame_count};
            CARRIER_FREQUENCY_ADDRESS: return {12'd0, carrier_frequency};
            PEAK_ADDRESS: return {16'd0, peak_metric};
            default: return expected[address[11:2]];
        endcase
    endfunction

    function automatic logic [31:0] field(input logic [11:0] address, input bit from_active);
        return from_active ? active[address[11:2]] : expected[address[11:2]];
    endfunction

    task automatic check_ports(input string where);
        logic [191:0] preamble_bits;
        logic [55:0] numbers;
        logic [7:0] enables;
        logic [31:0] control;
        logic [31:0] frame;
        logic [6:0] symbols;
        control = field(CONTROL_ADDRESS, 0);

        // FRAME reads back as written, and a PREAMBLE_LENGTH above 96 reaches the core as 96
        frame = field(FRAME_ADDRESS, 1);
        symbols = frame[6:0] > 7'd96 ? 7'd96 : frame[6:0];
        for (int j = 0; j < 6; j++) begin
            preamble_bits[32*j +: 32] = field(PREAMBLE_ADDRESS + 12'(4 * j), 1);
        end
        for (int k = 0; k < 8; k++) begin
            numbers[7*k +: 7] = field(CHANNEL_ADDRESS + 12'(4 * k), 1) & 32'h7F;
            enables[k] = field(CHANNEL_ADDRESS + 12'(4 * k), 1) >> 8;
        end
        if (enable !== control[0]
            || {track_ki, 3'd0, track_kp, 3'd0, carrier_ki, 3'd0, carrier_kp} !== field(CARRIER_GAINS_ADDRESS, 0)
            || {timing_ki, 3'd0, timing_kp} !== field(TIMING_GAINS_ADDRESS, 0)
            || {lock_window, 2'd0, lock_off, 2'd0, lock_on} !== field(LOCK_ADDRESS, 0)
            || lock_timeout !== field(LOCK_TIMEOUT_ADDRESS, 0)
            || sync_timeout !== field(SYNC_TIMEOUT_ADDRESS, 0)
            || bin_step !== field(SEARCH_ADDRESS, 0)
            || sync_threshold !== field(SYNC_ADDRESS, 0)
            || {miss_limit, 5'd0, sync_window} !== field(SYNC_WINDOW_ADDRESS, 0)
            || dc_shift !== field(INPUT_ADDRESS, 0)
            || {iq_phase, 6'd0, iq_gain} !== field(IQ_CORRECTION_ADDRESS, 0)) begin
            fail($sformatf("%s: immediate register fields differ from the model", where));
        end
        if (slot_length !== frame[27:16] || preamble_length !== symbols
            || {columns, 6'd0, rows} !== field(INTERLEAVE_ADDRESS, 1)
            || quant_shift !== field(QUANT_ADDRESS, 1)
            || preamble !== preamble_bits
            || channel_number !== numbers
            || channel_enable !== enables) begin
            fail($sformatf("%s: active frame settings differ from the model (P %0d for FRAME 0x%08h)",
                           where, preamble_length, frame));
        end
    endtask

    // Register file write strobes, counted in the middle of the core cycle
    int strobes = 0;
    logic [11:2] strobe_address;
    logic [31:0] strobe_data;
    bit strict_strobes = 1'b1;

    always @(negedge clk) begin
        if (dut.write_enable) begin
            strobes++;
            strobe_address = dut.address;
            strobe_data = dut.write_data;
        end
    end

    // AHB master
    // Called in the low half of an hclk cycle that can take an address phase. Returns at the
    // falling edge of the last data phase cycle, so calls in a row are pipelined. Every
    // transfer the slave takes stalls at least one cycle, which shows the address was taken.
    real address_time;

    task automatic ahb(input logic write, input logic [11:0] address, input logic [2:0] size,
                       input logic [31:0] data, output logic [31:0] read_data, output logic okay,
                       output int cycles, output logic aborted);
        int strobes_before;
        if (hclk) begin
            @(negedge hclk);
        end
        strobes_before = strobes;
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        hsize = size;
        @(negedge hclk);
        address_time = $realtime - HCLK_PERIOD / 2.0;
        hsel = 1'b0;
        htrans = 2'b00;
        if (write) begin
            hwdata = data;
        end
        cycles = 1;
        aborted = 1'b0;
        okay = 1'b0;
        read_data = 32'd0;
        forever begin
            if (!hresetn_pin) begin
                aborted = 1'b1;
                break;
            end
            if (hreadyout) begin
                break;
            end
            @(negedge hclk);
            cycles++;
            if (cycles > 100) begin
                fail($sformatf("transfer at 0x%03h never completed", address));
                break;
            end
        end
        okay = ~hresp;
        read_data = hrdata;
        if (!aborted && cycles < 2) begin
            fail($sformatf("transfer at 0x%03h was not taken", address));
        end
        if (write && okay && !aborted) begin
            if (strobes != strobes_before + 1 || strobe_address != address[11:2] || strobe_data != data) begin
                fail($sformatf("OKAY write to 0x%03h done %0d times", address, strobes - strobes_before));
            end
        end else if (strict_strobes && strobes != strobes_before) begin
            fail($sformatf("%s 0x%03h wrote the register file", okay ? "read of" : "ERROR at", address));
        end
    endtask

    task automatic idle_cycle();
        @(negedge hclk);
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic okay;
        logic aborted;
        int cycles;
        ahb(1'b1, address, 3'b010, data, unused, okay, cycles, aborted);
        if (!okay) begin
            fail($sformatf("write to 0x%03h got ERROR", address));
        end
        model_write(address, data);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic okay;
        logic aborted;
        int cycles;
        ahb(1'b0, address, 3'b010, 32'd0, data, okay, cycles, aborted);
        if (!okay) begin
            fail($sformatf("read of 0x%03h got ERROR", address));
        end
    endtask

    task automatic check_register(input logic [11:0] address);
        logic [31:0] data;
        read_register(address, data);
        if (data !== model_read(address)) begin
            fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h", address, data, model_read(address)));
        end
    endtask

    task automatic check_all_registers();
        for (int word = 0; word < 48; word++) begin
            check_register(address_of(word));
        end
        check_register(12'h100);
        check_register(12'h7F0);
        check_register(12'hFFC);
    endtask

    // Protocol monitor
    logic error_first = 1'b0;

    always @(negedge hclk) begin
        if (!hrst_n) begin
            if (!hreadyout || hresp) begin
                fail("slave not idle in reset");
            end
            error_first = 1'b0;
        end else begin
            if (error_first && !(hresp && hreadyout)) begin
                fail("ERROR response without its second cycle");
            end
            if (hresp && hreadyout && !error_first) begin
                fail("ERROR second cycle without the first");
            end
            error_first = hresp && !hreadyout;
        end
    end

    // Resync monitor
    int resync_pulses = 0;
    logic resync_previous = 1'b0;

    always @(posedge clk) begin
        if (resync) begin
            resync_pulses++;
            if (resync_previous) begin
                fail("resync longer than one cycle");
            end
        end
        resync_previous = resync;
    end

    // Core-side stimulus
    task automatic pulse_events(input logic [5:0] bits);
        @(negedge clk);
        events = bits;
        @(negedge clk);
        events = 6'd0;
    endtask

    task automatic pulse_frame_start();
        @(negedge clk);
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;
    endtask

    // Raises the given inputs in the core cycle of the register file's write strobe for the
    // address. The bench looks into the design here, because nothing at the ports tells
    // which core edge a transfer lands on.
    task automatic pulse_with_write(input logic [11:0] address, input logic [5:0] bits, input logic start);
        int waited;
        waited = 0;
        forever begin
            @(negedge clk);
            if (dut.write_enable && dut.address == address[11:2]) begin
                break;
            end
            waited++;
            if (waited > 200) begin
                fail($sformatf("no write strobe for 0x%03h", address));
                return;
            end
        end
        events = bits;
        frame_start = start;
        @(negedge clk);
        events = 6'd0;
        frame_start = 1'b0;
    endtask

    task automatic randomize_status();
        @(negedge clk);
        locked = 1'($urandom);
        searching = 1'($urandom);
        best_bin = 4'($urandom);
        sync_state = 2'($urandom);
        ambiguity = 2'($urandom);
        draining = 1'($urandom);
        carrier_frequency = 20'($urandom);
        peak_metric = 16'($urandom);
    endtask

    task automatic pulse_reset(input bit core, input real length, output real release_time);
        if (core) begin
            rst_n_pin = 1'b0;
        end else begin
            hresetn_pin = 1'b0;
        end
        #(length);
        if (core) begin
            rst_n_pin = 1'b1;
        end else begin
            hresetn_pin = 1'b1;
        end
        release_time = $realtime;
    endtask

    // Register map, reset values, plain writes and reads, errors
    task automatic test_registers();
        logic [31:0] data;
        logic okay;
        logic aborted;
        int cycles;
        logic [2:0] sizes [6] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd7};

        $display("registers: reset values");
        randomize_status();
        check_all_registers();
        check_ports("reset");

        $display("registers: writes and reads");
        for (int round = 0; round < 3; round++) begin
            for (int word = 0; word < 48; word++) begin
                if (address_of(word) != COMMIT_ADDRESS && address_of(word) != IRQ_STATUS_ADDRESS
                    && address_of(word) != OVERRUN_COUNT_ADDRESS) begin
                    write_register(address_of(word), $urandom);
                end
            end
            write_register(12'h7FC, $urandom);
            write_register(12'hFF0, $urandom);
            randomize_status();
            check_all_registers();
            check_ports("after writes");
        end

        $display("registers: errors");
        for (int n = 0; n < 6; n++) begin
            for (int write = 0; write < 2; write++) begin
                ahb(1'(write), SYNC_ADDRESS, sizes[n], 32'h0000_1234, data, okay, cycles, aborted);
                if (okay || cycles != 2) begin
                    fail($sformatf("size %0d not answered with a two-cycle ERROR", sizes[n]));
                end
            end
        end
        for (int offset = 1; offset < 4; offset++) begin
            for (int write = 0; write < 2; write++) begin
                ahb(1'(write), SYNC_ADDRESS + 12'(offset), 3'b010, 32'h0000_4321, data, okay, cycles, aborted);
                if (okay || cycles != 2) begin
                    fail($sformatf("offset %0d not answered with a two-cycle ERROR", offset));
                end
            end
        end
        check_register(SYNC_ADDRESS);
        idle_cycle();

        // BUSY and unselected transfers are ignored with zero wait states
        hsel = 1'b1;
        htrans = 2'b01;
        haddr = SYNC_ADDRESS;
        hwrite = 1'b1;
        idle_cycle();
        hsel = 1'b0;
        htrans = 2'b10;
        idle_cycle();
        htrans = 2'b00;
        for (int n = 0; n < 2; n++) begin
            if (!hreadyout || hresp) begin
                fail("BUSY or unselected transfer was answered");
            end
            idle_cycle();
        end
        check_register(SYNC_ADDRESS);
        check_ports("after errors");
    endtask

    // Frame settings and COMMIT
    task automatic check_active(input string where);
        repeat (3) @(negedge clk);
        check_ports(where);
    endtask

    task automatic test_commit();
        int pulses;
        logic [11:0] edge_addresses [6] = '{FRAME_ADDRESS, INTERLEAVE_ADDRESS, QUANT_ADDRESS,
                                            CHANNEL_ADDRESS + 12'h00C, PREAMBLE_ADDRESS,
                                            PREAMBLE_ADDRESS + 12'h014};

        $display("commit: at once while not in sync");
        @(negedge clk);
        in_sync = 1'b0;
        write_register(FRAME_ADDRESS, 32'h0500_0070);
        write_register(COMMIT_ADDRESS, 32'd1);
        check_active("P = 112 committed out of sync");
        check_register(FRAME_ADDRESS);
        write_register(FRAME_ADDRESS, 32'h0500_0020);
        write_register(CHANNEL_ADDRESS + 12'h004, 32'h0000_0155);
        check_active("live writes before commit");
        pulses = resync_pulses;
        write_register(COMMIT_ADDRESS, 32'd1);
        check_active("commit out of sync");
        check_register(STATUS_ADDRESS);
        if (resync_pulses != pulses) begin
            fail("resync out of sync");
        end
        write_register(COMMIT_ADDRESS, 32'd2);
        write_register(QUANT_ADDRESS, 32'd5);
        check_active("commit with bit 0 clear");
        check_register(STATUS_ADDRESS);

        $display("commit: at frame start while in sync");
        @(negedge clk);
        in_sync = 1'b1;
        pulse_frame_start();
        check_active("frame start without commit");
        write_register(FRAME_ADDRESS, 32'h0A00_0060);
        write_register(COMMIT_ADDRESS, 32'd1);
        check_active("commit pending");
        check_register(STATUS_ADDRESS);
        write_register(PREAMBLE_ADDRESS + 12'h008, 32'hDEAD_BEEF);
        write_register(COMMIT_ADDRESS, 32'd1);
        write_register(INTERLEAVE_ADDRESS, 32'h0008_0040);
        check_active("second commit pending");
        pulses = resync_pulses;
        pulse_frame_start();
        model_apply();
        check_active("frame start");
        check_register(STATUS_ADDRESS);
        if (resync_pulses != pulses + 1) begin
            fail("no single resync for a new P and preamble");
        end
        write_register(QUANT_ADDRESS, 32'd7);
        check_active("live write after the frame start");

        $display("commit: settings that leave frame sync alone");
        write_register(COMMIT_ADDRESS, 32'd1);
        write_register(CHANNEL_ADDRESS + 12'h01C, 32'h0000_015F);
        pulses = resync_pulses;
        pulse_frame_start();
        model_apply();
        check_active("R, C and channels");
        if (resync_pulses != pulses) begin
            fail("resync without a change of P, S or preamble");
        end

        $display("commit: slot length alone");
        write_register(FRAME_ADDRESS, 32'h0005_0060);
        write_register(COMMIT_ADDRESS, 32'd1);
        pulses = resync_pulses;
        pulse_frame_start();
        model_apply();
        check_active("S");
        if (resync_pulses != pulses + 1) begin
            fail("no resync for a new S");
        end

        $display("commit: P above 96 in sync, which acts as the active 96");
        for (int n = 0; n < 2; n++) begin
            write_register(FRAME_ADDRESS, n == 0 ? 32'h0005_0061 : 32'h0005_007F);
            write_register(COMMIT_ADDRESS, 32'd1);
            pulses = resync_pulses;
            pulse_frame_start();
            model_apply();
            check_active($sformatf("P = %0d", n == 0 ? 97 : 127));
            check_register(FRAME_ADDRESS);
            if (resync_pulses != pulses) begin
                fail($sformatf("resync for P = %0d committed over P = %0d, both acting as 96", n == 0 ? 97 : 127, n == 0 ? 96 : 97));
            end
        end

        $display("commit: live write on the frame start edge");
        for (int n = 0; n < 6; n++) begin
            logic [11:0] address;
            logic [31:0] value;
            logic moves_frame;
            address = edge_addresses[n];
            value = $urandom | 32'h0000_0001;
            moves_frame = address == FRAME_ADDRESS || address >= PREAMBLE_ADDRESS;
            write_register(COMMIT_ADDRESS, 32'd1);
            pulses = resync_pulses;
            fork
                write_register(address, value);
                pulse_with_write(address, 6'd0, 1'b1);
            join
            model_apply();
            check_active($sformatf("write to 0x%03h on the frame start edge", address));
            if (resync_pulses != pulses + (moves_frame ? 1 : 0)) begin
                fail($sformatf("resync count wrong for 0x%03h written on the frame start edge", address));
            end
        end

        $display("commit: COMMIT on the frame start edge");
        write_register(CHANNEL_ADDRESS, 32'h0000_0101);
        write_register(COMMIT_ADDRESS, 32'd1);
        fork
            write_register(COMMIT_ADDRESS, 32'd1);
            pulse_with_write(COMMIT_ADDRESS, 6'd0, 1'b1);
        join
        model_apply();
        check_active("COMMIT on the frame start edge");
        check_register(STATUS_ADDRESS);

        $display("commit: sync lost while pending");
        write_register(CHANNEL_ADDRESS + 12'h008, 32'h0000_0133);
        write_register(COMMIT_ADDRESS, 32'd1);
        check_active("pending before loss of sync");
        @(negedge clk);
        in_sync = 1'b0;
        model_apply();
        check_active("loss of sync");
        check_register(STATUS_ADDRESS);
    endtask

    // Interrupt status, counters, irq
    task automatic wait_irq(input logic level, input string where);
        int waited;
        waited = 0;
        while (irq !== level) begin
            @(negedge hclk);
            waited++;
            if (waited > 10) begin
                fail($sformatf("irq not %0d: %s", level, where));
                break;
            end
        end
    endtask

    task automatic test_events();
        logic [31:0] data;

        $display("events: status bits and write-1-to-clear");
        randomize_status();
        check_register(STATUS_ADDRESS);
        check_register(CARRIER_FREQUENCY_ADDRESS);
        check_register(PEAK_ADDRESS);
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            pulse_events(6'(1 << bit_index));
            irq_status[bit_index] = 1'b1;
            if (bit_index == 0) begin
                overrun_count++;
            end
            check_register(IRQ_STATUS_ADDRESS);
        end
        write_register(IRQ_STATUS_ADDRESS, 32'h0000_0005);
        check_register(IRQ_STATUS_ADDRESS);
        write_register(IRQ_STATUS_ADDRESS, 32'h0000_0000);
        check_register(IRQ_STATUS_ADDRESS);

        $display("events: event on the clearing edge");
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            pulse_events(6'(1 << bit_index));
            fork
                write_register(IRQ_STATUS_ADDRESS, 32'h0000_001F);
                pulse_with_write(IRQ_STATUS_ADDRESS, 6'(1 << bit_index), 1'b0);
            join
            irq_status[bit_index] = 1'b1;
            if (bit_index == 0) begin
                overrun_count = overrun_count + 16'd2;
                check_register(OVERRUN_COUNT_ADDRESS);
            end
            check_register(IRQ_STATUS_ADDRESS);
            write_register(IRQ_STATUS_ADDRESS, 32'h0000_001F);
            check_register(IRQ_STATUS_ADDRESS);
        end

        $display("events: irq");
        write_register(IRQ_ENABLE_ADDRESS, 32'h0000_000A);
        wait_irq(1'b0, "enabled bits clear");
        pulse_events(6'b000100);
        irq_status[2] = 1'b1;
        repeat (6) @(negedge hclk);
        if (irq !== 1'b0) begin
            fail("irq from a disabled bit");
        end
        pulse_events(6'b001000);
        irq_status[3] = 1'b1;
        wait_irq(1'b1, "enabled bit set");
        write_register(IRQ_ENABLE_ADDRESS, 32'h0000_0002);
        wait_irq(1'b0, "bit disabled");
        write_register(IRQ_ENABLE_ADDRESS, 32'h0000_001F);
        wait_irq(1'b1, "all enabled");
        write_register(IRQ_STATUS_ADDRESS, 32'h0000_001F);
        wait_irq(1'b0, "all cleared");

        $display("events: overrun count");
        write_register(OVERRUN_COUNT_ADDRESS, 32'hFFFF_FFFF);
        check_register(OVERRUN_COUNT_ADDRESS);
        for (int n = 0; n < 3; n++) begin
            pulse_events(6'b000001);
            overrun_count++;
        end
        irq_status[0] = 1'b1;
        check_register(OVERRUN_COUNT_ADDRESS);
        fork
            write_register(OVERRUN_COUNT_ADDRESS, 32'd0);
            pulse_with_write(OVERRUN_COUNT_ADDRESS, 6'b000001, 1'b0);
        join
        overrun_count = 16'd1;
        check_register(OVERRUN_COUNT_ADDRESS);
        @(negedge clk);
        events[0] = 1'b1;
        repeat (65540) @(negedge clk);
        events[0] = 1'b0;
        overrun_count = 16'hFFFF;
        check_register(OVERRUN_COUNT_ADDRESS);
        pulse_events(6'b000001);
        check_register(OVERRUN_COUNT_ADDRESS);
        write_register(OVERRUN_COUNT_ADDRESS, 32'd7);
        check_register(OVERRUN_COUNT_ADDRESS);

        $display("events: frame count");
        for (int n = 0; n < 5; n++) begin
            pulse_events(6'b100000);
            frame_count++;
        end
        write_register(FRAME_COUNT_ADDRESS, 32'd0);
        check_register(FRAME_COUNT_ADDRESS);
        @(negedge clk);
        events[5] = 1'b1;
        repeat (65534) @(negedge clk);
        events[5] = 1'b0;
        frame_count = frame_count + 16'd65534;
        check_register(FRAME_COUNT_ADDRESS);
        write_register(IRQ_STATUS_ADDRESS, 32'h0000_001F);
        check_register(IRQ_STATUS_ADDRESS);
        write_register(IRQ_ENABLE_ADDRESS, 32'h0000_0000);
    endtask

    // Transfer length
    int read_minimum = 1000;
    int read_maximum = 0;
    int write_minimum = 1000;
    int write_maximum = 0;

    task automatic test_latency();
        logic [31:0] data;
        logic okay;
        logic aborted;
        int cycles;

        $display("latency: reads and writes at random phases");
        for (int n = 0; n < 400; n++) begin
            logic write;
            logic [31:0] value;
            write = 1'($urandom);
            value = $urandom;
            ahb(write, SEARCH_ADDRESS, 3'b010, value, data, okay, cycles, aborted);
            if (!okay) begin
                fail("transfer got ERROR");
            end
            if (write) begin
                model_write(SEARCH_ADDRESS, value);
                write_minimum = cycles < write_minimum ? cycles : write_minimum;
                write_maximum = cycles > write_maximum ? cycles : write_maximum;
            end else begin
                read_minimum = cycles < read_minimum ? cycles : read_minimum;
                read_maximum = cycles > read_maximum ? cycles : read_maximum;
            end
            repeat ($urandom_range(0, 3)) idle_cycle();
        end
        $display("latency: data phase of a read %0d to %0d hclk cycles, of a write %0d to %0d",
                 read_minimum, read_maximum, write_minimum, write_maximum);
    endtask

    // One reset at a given time into a transfer: hresetn, rst_n, or both
    localparam int HCLK_RESET = 0;
    localparam int CORE_RESET = 1;
    localparam int BOTH_RESETS = 2;

    int worst_error_window [3] = '{0, 0, 0};
    int worst_okay_window [3] = '{0, 0, 0};
    int outcome_okay = 0;
    int outcome_error = 0;
    int outcome_aborted = 0;
    int write_done = 0;
    int write_not_done = 0;
    int first_okay = 0;
    int first_error = 0;

    task automatic reset_case(input int kind, input bit write, input real offset);
        logic [11:0] target;
        logic [11:0] other;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] probe_value;
        logic [31:0] data;
        logic okay;
        logic aborted;
        int cycles;
        int strobes_before;
        real release_time;
        real core_release;
        real last_error;
        real length;
        real skew;
        bit core;

        core = kind != HCLK_RESET;
        target = ($urandom_range(0, 1) == 1) ? SYNC_ADDRESS : LOCK_TIMEOUT_ADDRESS;
        other = SEARCH_ADDRESS;
        old_value = $urandom & writable(target);
        new_value = ~old_value & writable(target);
        probe_value = $urandom & writable(other);
        write_register(target, old_value);
        write_register(IRQ_ENABLE_ADDRESS, 32'h0000_0002);
        pulse_events(6'b000010);
        irq_status[1] = 1'b1;
        repeat (4) idle_cycle();
        length = (core ? CORE_RESET_MINIMUM : HRESET_MINIMUM) + real'($urandom_range(0, 40000)) / 1000.0;
        skew = real'($urandom_range(0, 300000)) / 1000.0;
        strobes_before = strobes;
        strict_strobes = 1'b0;

        // Transfer with the reset somewhere inside it, then one more while the core is in reset
        fork
            begin
                ahb(write, target, 3'b010, new_value, data, okay, cycles, aborted);
                htrans = 2'b00;
                hsel = 1'b0;
                if (aborted) begin
                    outcome_aborted++;
                end else if (okay) begin
                    outcome_okay++;
                    if (!write && data !== old_value) begin
                        fail($sformatf("read in a reset returned 0x%08h, expected 0x%08h", data, old_value));
                    end
                end else begin
                    outcome_error++;
                end
                if (kind == CORE_RESET) begin
                    @(negedge hclk);
                    if (!rst_n_pin) begin
                        ahb(1'b1, other, 3'b010, probe_value, data, okay, cycles, aborted);
                        htrans = 2'b00;
                        hsel = 1'b0;
                        if (okay) begin
                            fail("OKAY during a core reset");
                        end
                    end
                end
            end
            begin
                @(posedge hclk);
                #(offset);
                pulse_reset(core, length, release_time);
            end
            begin
                if (kind == BOTH_RESETS) begin
                    @(posedge hclk);
                    #(offset + skew);
                    pulse_reset(1'b0, HRESET_MINIMUM + skew / 2.0, core_release);
                end
            end
        join
        if (kind == BOTH_RESETS && core_release > release_time) begin
            release_time = core_release;
        end
        strict_strobes = 1'b1;
        if (strobes - strobes_before > (write ? 1 : 0)) begin
            fail($sformatf("%0d register writes from one transfer", strobes - strobes_before));
        end

        // The earliest access after the reset, then ID until OKAY
        if (kind == CORE_RESET) begin
            @(negedge hclk);
        end else begin
            @(posedge hclk);
            @(posedge hclk);
            @(negedge hclk);
        end
        if (core) begin
            model_reset();
        end
        ahb(1'b1, other, 3'b010, probe_value, data, okay, cycles, aborted);
        last_error = release_time;
        if (okay) begin
            first_okay++;
            model_write(other, probe_value);
        end else begin
            first_error++;
            last_error = address_time;
        end
        while (!okay) begin
            ahb(1'b0, ID_ADDRESS, 3'b010, 32'd0, data, okay, cycles, aborted);
            if (!okay) begin
                last_error = address_time;
            end else if (data !== ID_VALUE) begin
                fail("ID read wrong after a reset");
            end
            if ((address_time - release_time) > 40.0 * HCLK_PERIOD) begin
                fail("ERROR does not stop after a reset");
                break;
            end
        end
        begin
            int window;
            window = int'((last_error - release_time) / HCLK_PERIOD + 0.5);
            worst_error_window[kind] = window > worst_error_window[kind] ? window : worst_error_window[kind];
            if (window >= ERROR_WINDOW_LIMIT) begin
                fail($sformatf("ERROR %0d hclk cycles after a reset", window));
            end
            window = int'((address_time - release_time) / HCLK_PERIOD + 0.5);
            worst_okay_window[kind] = window > worst_okay_window[kind] ? window : worst_okay_window[kind];
        end

        // Whole or nothing, and no replay
        check_register(other);
        if (core) begin
            check_all_registers();
        end else begin
            read_register(target, data);
            if (write && data === new_value) begin
                write_done++;
            end else if (data === old_value) begin
                write_not_done += write;
            end else begin
                fail($sformatf("0x%03h holds 0x%08h after hresetn, neither 0x%08h nor 0x%08h",
                               target, data, old_value, new_value));
            end
            expected[target[11:2]] = data;
            write_register(target, old_value ^ writable(target));
            repeat (20) idle_cycle();
            check_register(target);
            check_register(IRQ_STATUS_ADDRESS);
            wait_irq(1'b1, "after hresetn");
        end
        check_ports("after a reset");
        if (core && irq !== 1'b0) begin
            fail("irq survived a core reset");
        end
        idle_cycle();
    endtask

    task automatic test_resets();
        string names [3] = '{"hresetn", "rst_n", "both resets"};
        for (int kind = 0; kind < 3; kind++) begin
            for (int write = 0; write < 2; write++) begin
                if (write) begin
                    $display("resets: %s in a write", names[kind]);
                end else begin
                    $display("resets: %s in a read", names[kind]);
                end
                for (int step = 0; step < 62; step++) begin
                    reset_case(kind, 1'(write), 0.5 + 2.9 * real'(step));
                end
            end
        end
        $display("resets: in-flight transfer OKAY %0d, ERROR %0d, aborted by hresetn %0d",
                 outcome_okay, outcome_error, outcome_aborted);
        $display("resets: writes cut by hresetn alone done %0d, not done %0d", write_done, write_not_done);
        $display("resets: first access after release OKAY %0d, ERROR %0d", first_okay, first_error);
        for (int kind = 0; kind < 3; kind++) begin
            $display("resets: %s, last ERROR %0d and first OKAY %0d hclk cycles after release",
                     names[kind], worst_error_window[kind], worst_okay_window[kind]);
        end
    endtask

    // Watchdog
    initial begin
        #(20_000_000.0);
        fail("watchdog");
        $finish;
    end

    // Sequence
    initial begin
        real release_time;

        void'($value$plusargs("test=%s", test_name));
        model_reset();
        #(3.0 * HCLK_PERIOD);
        fork
            pulse_reset(1'b1, CORE_RESET_MINIMUM, release_time);
            pulse_reset(1'b0, HRESET_MINIMUM, release_time);
        join
        repeat (16) @(negedge hclk);

        if (test_name == "all" || test_name == "registers") begin
            test_registers();
        end
        if (test_name == "all" || test_name == "commit") begin
            test_commit();
        end
        if (test_name == "all" || test_name == "events") begin
            test_events();
        end
        if (test_name == "all" || test_name == "latency") begin
            test_latency();
        end
        if (test_name == "all" || test_name == "resets") begin
            test_resets();
        end

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d failures", failures);
        end
        $finish;
    end

endmodule
