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

    // Fields that act at once
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            sync_threshold <= 16'h01C0;
            sync_window <= 11'd256;
            miss_limit <= 4'd3;
            bin_step <= 16'h1555;
            lock_on <= 6'd24;
            lock_off <= 6'd21;
            lock_window <= 4'd10;
            lock_timeout <= 20'd16384;
            sync_timeout <= 20'd524288;
            carrier_kp <= 5'd6;
            carrier_ki <= 5'd2;
            track_kp <= 5'd4;
            track_ki <= 5'd0;
            timing_kp <= 5'd4;
            timing_ki <= 5'd10;
            dc_shift <= 4'd0;
            iq_gain <= 10'd0;
            iq_phase <= 10'd0;
        end else begin
            if (written[word(CONTROL_ADDRESS)]) begin
                enable <= write_data[0];
            end
            if (written[word(SYNC_ADDRESS)]) begin
                sync_threshold <= write_data[15:0];
            end
            if (written[word(SYNC_WINDOW_ADDRESS)]) begin
                sync_window <= write_data[10:0];
                miss_limit <= write_data[19:16];
            end
            if (written[word(SEARCH_ADDRESS)]) begin
                bin_step <= write_data[15:0];
            end
            if (written[word(LOCK_ADDRESS)]) begin
                lock_on <= write_data[5:0];
                lock_off <= write_data[13:8];
                lock_window <= write_data[19:16];
            end
            if (written[word(LOCK_TIMEOUT_ADDRESS)]) begin
                lock_timeout <= write_data[19:0];
            end
            if (written[word(SYNC_TIMEOUT_ADDRESS)]) begin
                sync_timeout <= write_data[19:0];
            end
            if (written[word(CARRIER_GAINS_ADDRESS)]) begin
                carrier_kp <= write_data[4:0];
                carrier_ki <= write_data[12:8];
                track_kp <= write_data[20:16];
                track_ki <= write_data[28:24];
            end
            if (written[word(TIMING_GAINS_ADDRESS)]) begin
                timing_kp <= write_data[4:0];
                timing_ki <= write_data[12:8];
            end
            if (written[word(INPUT_ADDRESS)]) begin
                dc_shift <= write_data[3:0];
            end
            if (written[word(IQ_CORRECTION_ADDRESS)]) begin
                iq_gain <= write_data[9:0];
                iq_phase <= write_data[25:16];
            end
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_preamble_length <= 7'd96;
            live_slot_length <= 12'd2560;
            live_rows <= 10'd16;
            live_columns <= 10'd32;
            live_quant_shift <= 4'd2;
            for (int k = 0; k < CHANNELS; k++) begin
                live_channel_number[k] <= 7'd0;
                live_channel_enable[k] <= 1'b0;
            end
            for (int j = 0; j < PREAMBLE_WORDS; j++) begin
                live_preamble[j] <= 32'd0;
            end
        end else begin
            live_preamble_length <= next_preamble_length;
            live_slot_length <= next_slot_length;
            live_rows <= next_rows;
            live_columns <= next_columns;
            live_quant_shift <= next_quant_shift;
            for (int k = 0; k < CHANNELS; k++) begin
                live_channel_number[k] <= next_channel_number[k];
                live_channel_enable[k] <= next_channel_enable[k];
            end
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

    assign frame_changed = (next_preamble_length != preamble_length)
                         | (next_slot_length != slot_length)
                         | (next_preamble_bits != preamble);

    // Active frame settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preamble_length <= 7'd96;
            slot_length <= 12'd2560;
            preamble <= 192'd0;
            rows <= 10'd16;
            columns <= 10'd32;
            quant_shift <= 4'd2;
            channel_number <= 56'd0;
            channel_enable <= 8'd0;
        end else if (apply) begin
            preamble_length <= next_preamble_length;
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count <= 16'd0;
        end else if (written[word(OVERRUN_COUNT_ADDRESS)]) begin
            overrun_count <= {15'd0, overrun_event};
        end else if (overrun_event & ~&overrun_count) begin
            overrun_count <= overrun_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 16'd0;
        end else if (frame_drained_event) begin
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
