// Register file, core domain
//
// The bridge gives us one write strobe a transfer with the held word address and data,
// and takes read_data for the held address on the same edge. Frame settings are written
// into a live set and copied into the active set by COMMIT, at once while frame sync is
// out of sync and otherwise on the frame_start edge. The copy takes the live set's next
// value, so a write landing on that very edge is part of it.
module tdmr_registers (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Bridge
    input  logic         write_enable,
    input  logic [11:2]  address,
    input  logic [31:0]  write_data,
    output logic [31:0]  read_data,

    // Fields that act at once
    output logic         enable,
    output logic [4:0]   carrier_kp,
    output logic [4:0]   carrier_ki,
    output logic [4:0]   track_kp,
    output logic [4:0]   track_ki,
    output logic [5:0]   lock_on,
    output logic [5:0]   lock_off,
    output logic [3:0]   lock_window,
    output logic [19:0]  lock_timeout,
    output logic [19:0]  sync_timeout,
    output logic [15:0]  bin_step,
    output logic [15:0]  sync_threshold,
    output logic [10:0]  sync_window,
    output logic [3:0]   miss_limit,
    output logic [4:0]   timing_kp,
    output logic [4:0]   timing_ki,
    output logic [3:0]   dc_shift,
    output logic [9:0]   iq_gain,
    output logic [9:0]   iq_phase,

    // Active frame settings
    output logic [6:0]   preamble_length,
    output logic [11:0]  slot_length,
    output logic [191:0] preamble,
    output logic [9:0]   rows,
    output logic [9:0]   columns,
    output logic [3:0]   quant_shift,
    output logic [55:0]  channel_number,
    output logic [7:0]   channel_enable,
    output logic         resync,

    // Status and events
    input  logic         locked,
    input  logic         searching,
    input  logic [3:0]   best_bin,
    input  logic [1:0]   sync_state,
    input  logic [1:0]   ambiguity,
    input  logic         draining,
    input  logic         in_sync,
    input  logic [19:0]  carrier_frequency,
    input  logic [15:0]  peak_metric,
    input  logic         lock_event,
    input  logic         sync_event,
    input  logic         sync_lost_event,
    input  logic         search_restart_event,
    input  logic         overrun_event,
    input  logic         frame_drained_event,
    input  logic         frame_start,
    output logic         irq_request
);

    // Register map
    localparam logic [11:0] ID_ADDRESS                = 12'h000;
    localparam logic [11:0] CONTROL_ADDRESS           = 12'h004;
    localparam logic [11:0] STATUS_ADDRESS            = 12'h008;
    localparam logic [11:0] COMMIT_ADDRESS            = 12'h00C;
    localparam logic [11:0] FRAME_ADDRESS             = 12'h010;
    localparam logic [11:0] INTERLEAVE_ADDRESS        = 12'h014;
    localparam logic [11:0] QUANT_ADDRESS             = 12'h018;
    localparam logic [11:0] CHANNEL_ADDRESS           = 12'h020;
    localparam logic [11:0] PREAMBLE_ADDRESS          = 12'h040;
    localparam logic [11:0] SYNC_ADDRESS              = 12'h060;
    localparam logic [11:0] SYNC_WINDOW_ADDRESS       = 12'h064;
    localparam logic [11:0] SEARCH_ADDRESS            = 12'h068;
    localparam logic [11:0] LOCK_ADDRESS              = 12'h06C;
    localparam logic [11:0] LOCK_TIMEOUT_ADDRESS      = 12'h070;
    localparam logic [11:0] CARRIER_GAINS_ADDRESS     = 12'h074;
    localparam logic [11:0] TIMING_GAINS_ADDRESS      = 12'h078;
    localparam logic [11:0] INPUT_ADDRESS             = 12'h07C;
    localparam logic [11:0] IQ_CORRECTION_ADDRESS     = 12'h080;
    localparam logic [11:0] SYNC_TIMEOUT_ADDRESS      = 12'h084;
    localparam logic [11:0] IRQ_STATUS_ADDRESS        = 12'h090;
    localparam logic [11:0] IRQ_ENABLE_ADDRESS        = 12'h094;
    localparam logic [11:0] OVERRUN_COUNT_ADDRESS     = 12'h098;
    localparam logic [11:0] FRAME_COUNT_ADDRESS       = 12'h09C;
    localparam logic [11:0] CARRIER_FREQUENCY_ADDRESS = 12'h0A0;
    localparam logic [11:0] PEAK_ADDRESS              = 12'h0A4;

    localparam logic [31:0] ID_VALUE = 32'h5444_4D52;

    localparam int CHANNELS = 8;
    localparam int PREAMBLE_WORDS = 6;

    localparam int WORDS = 48;

    function automatic int word(input logic [11:0] byte_address);
        return int'(byte_address[11:2]);
    endfunction

    // Address decode
    logic [WORDS-1:0] selected;
    logic [WORDS-1:0] written;

    always_comb begin
        for (int w = 0; w < WORDS; w++) begin
            selected[w] = address == 10'(w);
        end
    end

    assign written = write_enable ? selected : '0;

    // Clock gates
    // Each gate's enable is the OR of every condition under which a register
    // behind it loads, and its assertion holds each of those conditions, as
    // the registers' code states them, to the enable. scan_en opens every
    // gate, so shift clocks every flop.
    //
    // Each gate also opens while rst_n is low. A simulator that acts on reset
    // edges alone sees none when the core reset starts low at power-on, and
    // would leave the registers behind a closed gate out of reset. An edge
    // that the reset opens always meets the reset branch, so the registers
    // load on every gated edge and have no hold multiplexer. The live words
    // that share a gate take their next values, which hold every word not
    // written.
    logic                      in_reset;
    logic                      sync_threshold_enable;
    logic                      sync_window_enable;
    logic                      bin_step_enable;
    logic                      lock_enable;
    logic                      lock_timeout_enable;
    logic                      sync_timeout_enable;
    logic                      carrier_gains_enable;
    logic                      iq_correction_enable;
    logic                      live_frame_enable;
    logic                      live_interleave_enable;
    logic                      live_channel_word_enable;
    logic                      live_preamble_enable;
    logic                      active_set_enable;
    logic                      overrun_count_enable;
    logic                      frame_count_enable;
    logic                      sync_threshold_clock;
    logic                      sync_window_clock;
    logic                      bin_step_clock;
    logic                      lock_clock;
    logic                      lock_timeout_clock;
    logic                      sync_timeout_clock;
    logic                      carrier_gains_clock;
    logic                      iq_correction_clock;
    logic                      live_frame_clock;
    logic                      live_interleave_clock;
    logic                      live_channel_word_clock;
    logic                      live_preamble_clock;
    logic                      active_set_clock;
    logic                      overrun_count_clock;
    logic                      frame_count_clock;

    assign in_reset = ~rst_n;

    // Fields that act at once
    // Small fields stay on the free clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            timing_kp <= 5'd4;
            timing_ki <= 5'd10;
            dc_shift <= 4'd0;
        end else begin
            if (written[word(CONTROL_ADDRESS)]) begin
                enable <= write_data[0];
            end
            if (written[word(TIMING_GAINS_ADDRESS)]) begin
                timing_kp <= write_data[4:0];
                timing_ki <= write_data[12:8];
            end
            if (written[word(INPUT_ADDRESS)]) begin
                dc_shift <= write_data[3:0];
            end
        end
    end

    // Sync threshold
    assign sync_threshold_enable = written[word(SYNC_ADDRESS)] | in_reset;

    tdmr_clock_gate u_sync_threshold_gate (
        .clk        (clk),
        .enable     (sync_threshold_enable),
        .test_enable(scan_en),
        .gated_clk  (sync_threshold_clock)
    );

    a_sync_threshold_gate: assert property (@(posedge clk) disable iff (!rst_n) written[word(SYNC_ADDRESS)] |-> sync_threshold_enable)
        else $error("registers: sync threshold loads with its gate closed");

    always_ff @(posedge sync_threshold_clock or negedge rst_n) begin
        if (!rst_n) begin
            sync_threshold <= 16'h01C0;
        end else begin
            sync_threshold <= write_data[15:0];
        end
    end

    // Sync window and miss limit
    assign sync_window_enable = written[word(SYNC_WINDOW_ADDRESS)] | in_reset;

    tdmr_clock_gate u_sync_window_gate (
        .clk        (clk),
        .enable     (sync_window_enable),
        .test_enable(scan_en),
        .gated_clk  (sync_window_clock)
    );

    a_sync_window_gate: assert property (@(posedge clk) disable iff (!rst_n) written[word(SYNC_WINDOW_ADDRESS)] |-> sync_window_enable)
        else $error("registers: sync window loads with its gate closed");

    always_ff @(posedge sync_window_clock or negedge rst_n) begin
        if (!rst_n) begin
            sync_window <= 11'd256;
            miss_limit <= 4'd3;
        end else begin
            sync_window <= write_data[10:0];
            miss_limit <= write_data[19:16];
        end
    end

    // Bin step
    assign bin_step_enable = written[word(SEARCH_ADDRESS)] | in_reset;

    tdmr_clock_gate u_bin_step_gate (
        .clk        (clk),
        .enable     (bin_step_enable),
        .test_enable(scan_en),
        .gated_clk  (bin_step_clock)
    );

    a_bin_step_gate: assert property (@(posedge clk) disable iff (!rst_n) written[word(SEARCH_ADDRESS)] |-> bin_step_enable)
        else $error("registers: bin step loads with its gate closed");

    always_ff @(posedge bin_step_clock or negedge rst_n) begin
        if (!rst_n) begin
            bin_step <= 16'h1555;
        end else begin
            bin_step <= write_data[15:0];
        end
    end

    // Lock settings
    assign lock_enable = written[word(LOCK_ADDRESS)] | in_reset;

    tdmr_clock_gate u_lock_gate (
        .clk        (clk),
        .enable     (lock_enable),
        .test_enable(scan_en),
        .gated_clk  (lock_clock)
    );

    a_lock_gate: assert property (@(posedge clk) disable iff (!rst_n) written[word(LOCK_ADDRESS)] |-> lock_enable)
        else $error("registers: lock settings load with their gate closed");

    always_ff @(posedge lock_clock or negedge rst_n) begin
        if (!rst_n) begin
            lock_on <= 6'd24;
            lock_off <= 6'd21;
            lock_window <= 4'd10;
        end else begin
            lock_on <= write_data[5:0];
            lock_off <= write_data[13:8];
            lock_window <= write_data[19:16];
        end
    end

    // Lock timeout
    assign lock_timeout_enable = written[word(LOCK_TIMEOUT_ADDRESS)] | in_reset;

    tdmr_clock_gate u_lock_timeout_gate (
        .clk        (clk),
        .enable     (lock_timeout_enable),
        .test_enable(scan_en),
        .gated_clk  (lock_timeout_clock)
    );

    a_lock_timeout_gate: assert property (@(posedge clk) disable iff (!rst_n) written[word(LOCK_TIMEOUT_ADDRESS)] |-> lock_timeout_enable)
        else $error("registers: lock timeout loads with its gate closed");

    always_ff @(posedge lock_timeout_clock or negedge rst_n) begin
        if (!rst_n) begin
            lock_timeout <= 20'd16384;
        end else begin
            lock_timeout <= write_data[19:0];
        end
    end

    // Sync timeout
    assign sync_timeout_enable = written[word(SYNC_TIMEOUT_ADDRESS)] | in_reset;

    tdmr_clock_gate u_sync_timeout_gate (
        .clk        (clk),
        .enable     (sync_timeout_enable),
        .test_enable(scan_en),
        .gated_clk  (sync_timeout_clock)
    );

    a_sync_timeout_gate: assert property (@(posedge clk) disable iff (!rst_n) written[word(SYNC_TIMEOUT_ADDRESS)] |-> sync_timeout_enable)
        else $error("registers: sync timeout loads with its gate closed");

    always_ff @(posedge sync_timeout_clock or negedge rst_n) begin
        if (!rst_n) begin
            sync_timeout <= 20'd524288;
        end else begin
            sync_timeout <= write_data[19:0];
        end
    end

    // Carrier gains
    assign carrier_gains_enable = written[word(CARRIER_GAINS_ADDRESS)] | in_reset;

    tdmr_clock_gate u_carrier_gains_gate (
        .clk        (clk),
        .enable     (carrier_gains_enable),
        .test_enable(scan_en),
        .gated_clk  (carrier_gains_clock)
    );

    a_carrier_gains_gate: assert property (@(posedge clk) disable iff (!rst_n) written[word(CARRIER_GAINS_ADDRESS)] |-> carrier_gains_enable)
        else $error("registers: carrier gains load with their gate closed");

    always_ff @(posedge carrier_gains_clock or negedge rst_n) begin
        if (!rst_n) begin
            carrier_kp <= 5'd6;
            carrier_ki <= 5'd2;
            track_kp <= 5'd4;
            track_ki <= 5'd0;
        end else begin
            carrier_kp <= write_data[4:0];
            carrier_ki <= write_data[12:8];
            track_kp <= write_data[20:16];
            track_ki <= write_data[28:24];
        end
    end

    // IQ correction
    assign iq_correction_enable = written[word(IQ_CORRECTION_ADDRESS)] | in_reset;

    tdmr_clock_gate u_iq_correction_gate (
        .clk        (clk),
        .enable     (iq_correction_enable),
        .test_enable(scan_en),
        .gated_clk  (iq_correction_clock)
    );

    a_iq_correction_gate: assert property (@(posedge clk) disable iff (!rst_n) written[word(IQ_CORRECTION_ADDRESS)] |-> iq_correction_enable)
        else $error("registers: IQ correction loads with its gate closed");

    always_ff @(posedge iq_correction_clock or negedge rst_n) begin
        if (!rst_n) begin
            iq_gain <= 10'd0;
            iq_phase <= 10'd0;
        end else begin
            iq_gain <= write_data[9:0];
            iq_phase <= write_data[25:16];
        end
    end

    // Live frame settings and their next values
    logic [6:0]  live_preamble_length;
    logic [11:0] live_slot_length;
    logic [9:0]  live_rows;
    logic [9:0]  live_columns;
    logic [3:0]  live_quant_shift;
    logic [6:0]  live_channel_number [CHANNELS];
    logic        live_channel_enable [CHANNELS];
    logic [31:0] live_preamble [PREAMBLE_WORDS];

    logic [6:0]  next_preamble_length;
    logic [11:0] next_slot_length;
    logic [9:0]  next_rows;
    logic [9:0]  next_columns;
    logic [3:0]  next_quant_shift;
    logic [6:0]  next_channel_number [CHANNELS];
    logic        next_channel_enable [CHANNELS];
    logic [31:0] next_preamble [PREAMBLE_WORDS];

    always_comb begin
        next_preamble_length = live_preamble_length;
        next_slot_length = live_slot_length;
        next_rows = live_rows;
        next_columns = live_columns;
        next_quant_shift = live_quant_shift;
        if (written[word(FRAME_ADDRESS)]) begin
            next_preamble_length = write_data[6:0];
            next_slot_length = write_data[27:16];
        end
        if (written[word(INTERLEAVE_ADDRESS)]) begin
            next_rows = write_data[9:0];
            next_columns = write_data[25:16];
        end
        if (written[word(QUANT_ADDRESS)]) begin
            next_quant_shift = write_data[3:0];
        end
        for (int k = 0; k < CHANNELS; k++) begin
            next_channel_number[k] = live_channel_number[k];
            next_channel_enable[k] = live_channel_enable[k];
            if (written[word(CHANNEL_ADDRESS) + k]) begin
                next_channel_number[k] = write_data[6:0];
                next_channel_enable[k] = write_data[8];
            end
        end
        for (int j = 0; j < PREAMBLE_WORDS; j++) begin
            next_preamble[j] = live_preamble[j];
            if (written[word(PREAMBLE_ADDRESS) + j]) begin
                next_preamble[j] = write_data;
            end
        end
    end

    // Live quant shift
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_quant_shift <= 4'd2;
        end else begin
            live_quant_shift <= next_quant_shift;
        end
    end

    // Live frame
    assign live_frame_enable = written[word(FRAME_ADDRESS)] | in_reset;

    tdmr_clock_gate u_live_frame_gate (
        .clk        (clk),
        .enable     (live_frame_enable),
        .test_enable(scan_en),
        .gated_clk  (live_frame_clock)
    );

    a_live_frame_gate: assert property (@(posedge clk) disable iff (!rst_n) written[word(FRAME_ADDRESS)] |-> live_frame_enable)
        else $error("registers: live frame loads with its gate closed");

    always_ff @(posedge live_frame_clock or negedge rst_n) begin
        if (!rst_n) begin
            live_preamble_length <= 7'd96;
            live_slot_length <= 12'd2560;
        end else begin
            live_preamble_length <= next_preamble_length;
            live_slot_length <= next_slot_length;
        end
    end

    // Live interleave
    assign live_interleave_enable = written[word(INTERLEAVE_ADDRESS)] | in_reset;

    tdmr_clock_gate u_live_interleave_gate (
        .clk        (clk),
        .enable     (live_interleave_enable),
        .test_enable(scan_en),
        .gated_clk  (live_interleave_clock)
    );

    a_live_interleave_gate: assert property (@(posedge clk) disable iff (!rst_n) written[word(INTERLEAVE_ADDRESS)] |-> live_interleave_enable)
        else $error("registers: live interleave loads with its gate closed");

    always_ff @(posedge live_interleave_clock or negedge rst_n) begin
        if (!rst_n) begin
            live_rows <= 10'd16;
            live_columns <= 10'd32;
        end else begin
            live_rows <= next_rows;
            live_columns <= next_columns;
        end
    end

    // Live channel words
    assign live_channel_word_enable = |written[word(CHANNEL_ADDRESS) +: CHANNELS] | in_reset;

    tdmr_clock_gate u_live_channel_word_gate (
        .clk        (clk),
        .enable     (live_channel_word_enable),
        .test_enable(scan_en),
        .gated_clk  (live_channel_word_clock)
    );

    for (genvar k = 0; k < CHANNELS; k++) begin : g_live_channel_word
        a_live_channel_word_gate: assert property (@(posedge clk) disable iff (!rst_n) written[word(CHANNEL_ADDRESS) + k] |-> live_channel_word_enable)
            else $error("registers: a live channel word loads with its gate closed");
    end

    always_ff @(posedge live_channel_word_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < CHANNELS; k++) begin
                live_channel_number[k] <= 7'd0;
                live_channel_enable[k] <= 1'b0;
            end
        end else begin
            for (int k = 0; k < CHANNELS; k++) begin
                live_channel_number[k] <= next_channel_number[k];
                live_channel_enable[k] <= next_channel_enable[k];
            end
        end
    end

    // Live preamble
    assign live_preamble_enable = |written[word(PREAMBLE_ADDRESS) +: PREAMBLE_WORDS] | in_reset;

    tdmr_clock_gate u_live_preamble_gate (
        .clk        (clk),
        .enable     (live_preamble_enable),
        .test_enable(scan_en),
        .gated_clk  (live_preamble_clock)
    );

    for (genvar j = 0; j < PREAMBLE_WORDS; j++) begin : g_live_preamble
        a_live_preamble_gate: assert property (@(posedge clk) disable iff (!rst_n) written[word(PREAMBLE_ADDRESS) + j] |-> live_preamble_enable)
            else $error("registers: a live preamble word loads with its gate closed");
    end

    always_ff @(posedge live_preamble_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < PREAMBLE_WORDS; j++) begin
                live_preamble[j] <= 32'd0;
            end
        end else begin
            for (int j = 0; j < PREAMBLE_WORDS; j++) begin
                live_preamble[j] <= next_preamble[j];
            end
        end
    end

    // Commit
    logic commit_pending;
    logic apply;
    logic [191:0] next_preamble_bits;
    logic frame_changed;
    logic [6:0] active_preamble_length;

    assign apply = commit_pending & (~in_sync | frame_start);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
        end else if (apply) begin
            commit_pending <= 1'b0;
        end else if (written[word(COMMIT_ADDRESS)] & write_data[0]) begin
            commit_pending <= 1'b1;
        end
    end

    always_comb begin
        for (int j = 0; j < PREAMBLE_WORDS; j++) begin
            next_preamble_bits[32*j +: 32] = next_preamble[j];
        end
    end

    // The whole core takes a preamble above 96 symbols as 96, so the active
    // copy holds the capped length and a COMMIT compares that.
    assign active_preamble_length = next_preamble_length > 7'd96 ? 7'd96 : next_preamble_length;

    assign frame_changed = (active_preamble_length != preamble_length)
                         | (next_slot_length != slot_length)
                         | (next_preamble_bits != preamble);

    // Active frame settings: load on apply.
    assign active_set_enable = apply | in_reset;

    tdmr_clock_gate u_active_set_gate (
        .clk        (clk),
        .enable     (active_set_enable),
        .test_enable(scan_en),
        .gated_clk  (active_set_clock)
    );

    a_active_set_gate: assert property (@(posedge clk) disable iff (!rst_n) apply |-> active_set_enable)
        else $error("registers: active frame settings load with their gate closed");

    always_ff @(posedge active_set_clock or negedge rst_n) begin
        if (!rst_n) begin
            preamble_length <= 7'd96;
            slot_length <= 12'd2560;
            preamble <= 192'd0;
            rows <= 10'd16;
            columns <= 10'd32;
            quant_shift <= 4'd2;
            channel_number <= 56'd0;
            channel_enable <= 8'd0;
        end else begin
            preamble_length <= active_preamble_length;
            slot_length <= next_slot_length;
            preamble <= next_preamble_bits;
            rows <= next_rows;
            columns <= next_columns;
            quant_shift <= next_quant_shift;
            for (int k = 0; k < CHANNELS; k++) begin
                channel_number[7*k +: 7] <= next_channel_number[k];
                channel_enable[k] <= next_channel_enable[k];
            end
        end
    end

    // Resync when the copy moves the frame under frame sync
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resync <= 1'b0;
        end else begin
            resync <= apply & in_sync & frame_changed;
        end
    end

    // Interrupts
    // An event on the edge of a clearing write wins, so the bit stays set.
    logic [4:0] irq_status;
    logic [4:0] irq_enable;
    logic [4:0] irq_events;
    logic [4:0] irq_clear;

    assign irq_events = {search_restart_event, sync_lost_event, sync_event, lock_event, overrun_event};
    assign irq_clear = written[word(IRQ_STATUS_ADDRESS)] ? write_data[4:0] : 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 5'd0;
            irq_enable <= 5'd0;
            irq_request <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            if (written[word(IRQ_ENABLE_ADDRESS)]) begin
                irq_enable <= write_data[4:0];
            end
            irq_request <= |(irq_status & irq_enable);
        end
    end

    // Frame counters
    logic [15:0] overrun_count;
    logic [15:0] frame_count;

    // Overrun count: a write clears it, an overrun steps it until it saturates.
    assign overrun_count_enable = written[word(OVERRUN_COUNT_ADDRESS)] | (overrun_event & ~&overrun_count) | in_reset;

    tdmr_clock_gate u_overrun_count_gate (
        .clk        (clk),
        .enable     (overrun_count_enable),
        .test_enable(scan_en),
        .gated_clk  (overrun_count_clock)
    );

    a_overrun_count_gate: assert property (@(posedge clk) disable iff (!rst_n)
        (written[word(OVERRUN_COUNT_ADDRESS)] || (overrun_event && !(&overrun_count))) |-> overrun_count_enable)
        else $error("registers: overrun count loads with its gate closed");

    always_ff @(posedge overrun_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count <= 16'd0;
        end else if (written[word(OVERRUN_COUNT_ADDRESS)]) begin
            overrun_count <= {15'd0, overrun_event};
        end else begin
            overrun_count <= overrun_count + 16'd1;
        end
    end

    // Frame count: steps on each drained frame.
    assign frame_count_enable = frame_drained_event | in_reset;

    tdmr_clock_gate u_frame_count_gate (
        .clk        (clk),
        .enable     (frame_count_enable),
        .test_enable(scan_en),
        .gated_clk  (frame_count_clock)
    );

    a_frame_count_gate: assert property (@(posedge clk) disable iff (!rst_n) frame_drained_event |-> frame_count_enable)
        else $error("registers: frame count loads with its gate closed");

    always_ff @(posedge frame_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 16'd0;
        end else begin
            frame_count <= frame_count + 16'd1;
        end
    end

    // Read data
    always_comb begin
        read_data = 32'd0;
        case (address)
            ID_ADDRESS[11:2]: begin
                read_data = ID_VALUE;
            end
            CONTROL_ADDRESS[11:2]: begin
                read_data[0] = enable;
            end
            STATUS_ADDRESS[11:2]: begin
                read_data[0] = locked;
                read_data[2:1] = sync_state;
                read_data[3] = searching;
                read_data[7:4] = best_bin;
                read_data[9:8] = ambiguity;
                read_data[10] = draining;
                read_data[11] = commit_pending;
            end
            FRAME_ADDRESS[11:2]: begin
                read_data[6:0] = live_preamble_length;
                read_data[27:16] = live_slot_length;
            end
            INTERLEAVE_ADDRESS[11:2]: begin
                read_data[9:0] = live_rows;
                read_data[25:16] = live_columns;
            end
            QUANT_ADDRESS[11:2]: begin
                read_data[3:0] = live_quant_shift;
            end
            SYNC_ADDRESS[11:2]: begin
                read_data[15:0] = sync_threshold;
            end
            SYNC_WINDOW_ADDRESS[11:2]: begin
                read_data[10:0] = sync_window;
                read_data[19:16] = miss_limit;
            end
            SEARCH_ADDRESS[11:2]: begin
                read_data[15:0] = bin_step;
            end
            LOCK_ADDRESS[11:2]: begin
                read_data[5:0] = lock_on;
                read_data[13:8] = lock_off;
                read_data[19:16] = lock_window;
            end
            LOCK_TIMEOUT_ADDRESS[11:2]: begin
                read_data[19:0] = lock_timeout;
            end
            CARRIER_GAINS_ADDRESS[11:2]: begin
                read_data[4:0] = carrier_kp;
                read_data[12:8] = carrier_ki;
                read_data[20:16] = track_kp;
                read_data[28:24] = track_ki;
            end
            TIMING_GAINS_ADDRESS[11:2]: begin
                read_data[4:0] = timing_kp;
                read_data[12:8] = timing_ki;
            end
            INPUT_ADDRESS[11:2]: begin
                read_data[3:0] = dc_shift;
            end
            IQ_CORRECTION_ADDRESS[11:2]: begin
                read_data[9:0] = iq_gain;
                read_data[25:16] = iq_phase;
            end
            SYNC_TIMEOUT_ADDRESS[11:2]: begin
                read_data[19:0] = sync_timeout;
            end
            IRQ_STATUS_ADDRESS[11:2]: begin
                read_data[4:0] = irq_status;
            end
            IRQ_ENABLE_ADDRESS[11:2]: begin
                read_data[4:0] = irq_enable;
            end
            OVERRUN_COUNT_ADDRESS[11:2]: begin
                read_data[15:0] = overrun_count;
            end
            FRAME_COUNT_ADDRESS[11:2]: begin
                read_data[15:0] = frame_count;
            end
            CARRIER_FREQUENCY_ADDRESS[11:2]: begin
                read_data[19:0] = carrier_frequency;
            end
            PEAK_ADDRESS[11:2]: begin
                read_data[15:0] = peak_metric;
            end
            default: begin
                for (int k = 0; k < CHANNELS; k++) begin
                    if (selected[word(CHANNEL_ADDRESS) + k]) begin
                        read_data[6:0] = live_channel_number[k];
                        read_data[8] = live_channel_enable[k];
                    end
                end
                for (int j = 0; j < PREAMBLE_WORDS; j++) begin
                    if (selected[word(PREAMBLE_ADDRESS) + j]) begin
                        read_data = live_preamble[j];
                    end
                end
            end
        endcase
    end

endmodule
