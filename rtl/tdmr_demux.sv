// The demux follows the frame through the soft-symbol buffer, keeps the slots
// of the selected channels and packs their 3-bit soft bits five symbols to a
// 30-bit word for the frame buffer. Reads are counted against the frame
// when they are granted, and the data follows two cycles later with a tag.
// At each frame start the settings are copied, L = S / 5 is found by a serial
// division and the entry bases k * L by repeated addition, while reads wait.
module tdmr_demux (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        candidate,
    input  logic        confirm,
    input  logic        sync_lost,
    input  logic [1:0]  ambiguity,
    input  logic [11:0] slot_length,
    input  logic [6:0]  preamble_length,
    input  logic [9:0]  rows,
    input  logic [9:0]  columns,
    input  logic [3:0]  quant_shift,
    input  logic [55:0] channel_number,
    input  logic [7:0]  channel_enable,
    output logic        read_request,
    input  logic        read_grant,
    input  logic        symbol_available,
    input  logic [7:0]  symbol_i,
    input  logic [7:0]  symbol_q,
    output logic        frame_start,
    output logic        write_valid,
    output logic [11:0] write_address,
    output logic [29:0] write_data,
    output logic        frame_done,
    output logic [9:0]  frame_rows,
    output logic [9:0]  frame_columns,
    output logic [7:0]  frame_entries,
    output logic [83:0] frame_bases
);

    localparam logic [2:0] STATE_IDLE = 3'd0;
    localparam logic [2:0] STATE_START = 3'd1;
    localparam logic [2:0] STATE_LATCH = 3'd2;
    localparam logic [2:0] STATE_SETUP = 3'd3;
    localparam logic [2:0] STATE_SLOTS = 3'd4;
    localparam logic [2:0] STATE_PREAMBLE = 3'd5;

    // The division takes setup steps 0 to 11 and the bases steps 12 to 18.
    localparam logic [4:0] DIVIDE_STEPS = 5'd12;
    localparam logic [4:0] LAST_SETUP_STEP = 5'd18;

    typedef struct packed {
        logic valid;
        logic word_last;
        logic slot_last;
        logic frame_last;
    } tag_t;

    logic [2:0]  state;
    logic [4:0]  setup_step;
    logic [11:0] symbols_left;
    logic [2:0]  word_symbol;
    logic [6:0]  slot;
    logic [6:0]  preamble_left;
    tag_t        tag_read;
    tag_t        tag_data;
    logic        slot_end;

    // Frame copy
    logic [11:0] copy_slot_length;
    logic [6:0]  copy_preamble_length;
    logic [3:0]  copy_quant_shift;
    logic [55:0] copy_channel_number;
    logic [7:0]  copy_channel_enable;
    logic [1:0]  copy_ambiguity;

    // Division and bases
    logic [11:0] dividend;
    logic [2:0]  remainder;
    logic [3:0]  partial;
    logic        quotient_bit;
    logic [9:0]  words_per_slot;
    logic [11:0] base [1:7];

    // Data side
    logic [6:0]  data_slot;
    logic [7:0]  slot_match;
    logic [7:0]  slot_take;
    logic [11:0] slot_base;
    logic        slot_selected;
    logic        slot_fresh;
    logic [7:0]  taken;
    logic [23:0] packed_symbols;
    logic [5:0]  soft_pair;
    logic [8:0]  rail_i;
    logic [8:0]  rail_q;

    // Clock gates
    logic        control_enable;
    logic        copy_enable;
    logic        divide_enable;
    logic        base_enable;
    logic        packer_enable;
    logic        write_enable;
    logic        progress_enable;
    logic        control_clock;
    logic        copy_clock;
    logic        divide_clock;
    logic        base_clock;
    logic        packer_clock;
    logic        write_clock;
    logic        progress_clock;
    logic        frame_wait_over;

    // Read side
    assign slot_end = symbols_left == 12'd0;
    assign read_request = (state == STATE_SLOTS) || (state == STATE_PREAMBLE && preamble_left != 7'd0);
    assign frame_start = state == STATE_START;

    // Tags: cleared on a control input, set on a grant in the slots.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_read <= '0;
            tag_data <= '0;
        end else if (sync_lost || !enable || confirm || candidate) begin
            tag_read <= '0;
            tag_data <= '0;
        end else begin
            tag_read <= '0;
            tag_data <= tag_read;
            if (state == STATE_SLOTS && read_grant) begin
                tag_read.valid <= 1'b1;
                tag_read.word_last <= word_symbol == 3'd4;
                tag_read.slot_last <= slot_end;
                tag_read.frame_last <= slot_end && slot == 7'd95;
            end
        end
    end

    // A frame starts once the last slot symbol of the previous one has left
    // the pipeline, so the drain still finds that frame's copy, and once the
    // first symbol of slot 0 is in the buffer, so frame sync has decided q for
    // the frame.
    assign frame_wait_over = preamble_left == 7'd0 && !tag_read.valid && !tag_data.valid && symbol_available;

    // Sequencer: loads on a control input, in the start, latch and setup
    // states, on a grant and when the preamble wait ends. Idle holds.
    assign control_enable = sync_lost || !enable || confirm || candidate || read_grant
                            || (state != STATE_IDLE && state != STATE_SLOTS && state != STATE_PREAMBLE)
                            || (state == STATE_PREAMBLE && frame_wait_over);

    tdmr_clock_gate u_control_gate (
        .clk        (clk),
        .enable     (control_enable),
        .test_enable(scan_en),
        .gated_clk  (control_clock)
    );

    a_control_gate: assert property (@(posedge clk) disable iff (!rst_n)
        (sync_lost || !enable || confirm || candidate
         || state == STATE_START || state == STATE_LATCH || state == STATE_SETUP
         || (state == STATE_SLOTS && read_grant)
         || (state == STATE_PREAMBLE && (read_grant || frame_wait_over))
         || state > STATE_PREAMBLE)
        |-> control_enable)
        else $error("demux: sequencer loads with its gate closed");

    always_ff @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            setup_step <= 5'd0;
            symbols_left <= 12'd0;
            word_symbol <= 3'd0;
            slot <= 7'd0;
            preamble_left <= 7'd0;
        end else if (sync_lost || !enable) begin
            state <= STATE_IDLE;
        end else if (confirm) begin
            state <= STATE_PREAMBLE;
            preamble_left <= 7'd0;
        end else if (candidate) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                // Idle holds, so the gate stays closed there
                STATE_IDLE: begin
                end
                STATE_START: begin
                    state <= STATE_LATCH;
                end
                STATE_LATCH: begin
                    state <= STATE_SETUP;
                    setup_step <= 5'd0;
                end
                STATE_SETUP: begin
                    setup_step <= setup_step + 5'd1;
                    if (setup_step == LAST_SETUP_STEP) begin
                        state <= STATE_SLOTS;
                        symbols_left <= copy_slot_length - 12'd1;
                        word_symbol <= 3'd0;
                        slot <= 7'd0;
                    end
                end
                STATE_SLOTS: begin
                    if (read_grant) begin
                        if (slot_end) begin
                            symbols_left <= copy_slot_length - 12'd1;
                            word_symbol <= 3'd0;
                            slot <= slot + 7'd1;
                            if (slot == 7'd95) begin
                                state <= STATE_PREAMBLE;
                                preamble_left <= copy_preamble_length;
                            end
                        end else begin
                            symbols_left <= symbols_left - 12'd1;
                            word_symbol <= (word_symbol == 3'd4) ? 3'd0 : word_symbol + 3'd1;
                        end
                    end
                end
                STATE_PREAMBLE: begin
                    if (read_grant) begin
                        preamble_left <= preamble_left - 7'd1;
                    end else if (frame_wait_over) begin
                        state <= STATE_START;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Frame copy: loads in the latch state.
    assign copy_enable = state == STATE_LATCH;

    tdmr_clock_gate u_copy_gate (
        .clk        (clk),
        .enable     (copy_enable),
        .test_enable(scan_en),
        .gated_clk  (copy_clock)
    );

    a_copy_gate: assert property (@(posedge clk) disable iff (!rst_n) (state == STATE_LATCH) |-> copy_enable)
        else $error("demux: frame copy loads with its gate closed");

    // Frame copy, taken in the cycle after frame_start so that a commit
    // applied at the frame_start edge is part of it
    always_ff @(posedge copy_clock) begin
        copy_slot_length <= slot_length;
        copy_preamble_length <= preamble_length;
        copy_quant_shift <= quant_shift;
        copy_channel_number <= channel_number;
        copy_channel_enable <= channel_enable;
        copy_ambiguity <= ambiguity;
        frame_rows <= rows;
        frame_columns <= columns;
    end

    // Words per slot, one quotient bit a step
    assign partial = {remainder, dividend[11]};
    assign quotient_bit = partial >= 4'd5;

    // Division: loads in the latch state and the division steps.
    assign divide_enable = state == STATE_LATCH || (state == STATE_SETUP && setup_step < DIVIDE_STEPS);

    tdmr_clock_gate u_divide_gate (
        .clk        (clk),
        .enable     (divide_enable),
        .test_enable(scan_en),
        .gated_clk  (divide_clock)
    );

    a_divide_gate: assert property (@(posedge clk) disable iff (!rst_n)
        (state == STATE_LATCH || (state == STATE_SETUP && setup_step < DIVIDE_STEPS)) |-> divide_enable)
        else $error("demux: division loads with its gate closed");

    always_ff @(posedge divide_clock) begin
        if (state == STATE_LATCH) begin
            dividend <= slot_length;
            remainder <= 3'd0;
        end else begin
            dividend <= {dividend[10:0], 1'b0};
            remainder <= quotient_bit ? 3'(partial - 4'd5) : partial[2:0];
            words_per_slot <= {words_per_slot[8:0], quotient_bit};
        end
    end

    // Bases: load in the latch state and the base steps.
    assign base_enable = state == STATE_LATCH || (state == STATE_SETUP && setup_step >= DIVIDE_STEPS);

    tdmr_clock_gate u_base_gate (
        .clk        (clk),
        .enable     (base_enable),
        .test_enable(scan_en),
        .gated_clk  (base_clock)
    );

    a_base_gate: assert property (@(posedge clk) disable iff (!rst_n)
        (state == STATE_LATCH || (state == STATE_SETUP && setup_step >= DIVIDE_STEPS)) |-> base_enable)
        else $error("demux: entry bases load with their gate closed");

    // Entry bases: base 7 accumulates L while the others shift down, so that
    // after seven steps base k holds k * L
    always_ff @(posedge base_clock) begin
        if (state == STATE_LATCH) begin
            base[7] <= 12'd0;
        end else begin
            base[7] <= base[7] + 12'(words_per_slot);
            for (int k = 1; k < 7; k++) begin
                base[k] <= base[k+1];
            end
        end
    end

    for (genvar k = 1; k < 8; k++) begin : g_base
        assign frame_bases[12*(k-1) +: 12] = base[k];
    end

    // Slot selection, the lower entry first
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            slot_match[k] = copy_channel_enable[k] && copy_channel_number[7*k +: 7] == data_slot;
        end
    end

    always_ff @(posedge clk) begin
        slot_take <= slot_match & ~(slot_match - 8'd1);
        slot_selected <= slot_take != 8'd0;
        slot_base <= 12'd0;
        for (int k = 1; k < 8; k++) begin
            if (slot_take[k]) begin
                slot_base <= base[k];
            end
        end
    end

    // Ambiguity rotation by -q * 90 degrees
    always_comb begin
        case (copy_ambiguity)
            2'd0: begin
                rail_i = {symbol_i[7], symbol_i};
                rail_q = {symbol_q[7], symbol_q};
            end
            2'd1: begin
                rail_i = {symbol_q[7], symbol_q};
                rail_q = -{symbol_i[7], symbol_i};
            end
            2'd2: begin
                rail_i = -{symbol_i[7], symbol_i};
                rail_q = -{symbol_q[7], symbol_q};
            end
            default: begin
                rail_i = -{symbol_q[7], symbol_q};
                rail_q = {symbol_i[7], symbol_i};
            end
        endcase
    end

    function automatic logic [2:0] soft_bit(input logic signed [8:0] rail, input logic [3:0] shift);
        logic signed [8:0] scaled;
        scaled = rail >>> shift;
        if (scaled > 9'sd3) begin
            soft_bit = 3'd0;
        end else if (scaled < -9'sd4) begin
            soft_bit = 3'd7;
        end else begin
            soft_bit = 3'd3 - scaled[2:0];
        end
    endfunction

    assign soft_pair = {soft_bit(rail_q, copy_quant_shift), soft_bit(rail_i, copy_quant_shift)};

    // Word packer: shifts on each tagged symbol but the last of a word.
    assign packer_enable = tag_data.valid && !tag_data.word_last;

    tdmr_clock_gate u_packer_gate (
        .clk        (clk),
        .enable     (packer_enable),
        .test_enable(scan_en),
        .gated_clk  (packer_clock)
    );

    a_packer_gate: assert property (@(posedge clk) disable iff (!rst_n)
        (tag_data.valid && !tag_data.word_last) |-> packer_enable)
        else $error("demux: word packer shifts with its gate closed");

    always_ff @(posedge packer_clock) begin
        packed_symbols <= {soft_pair, packed_symbols[23:6]};
    end

    // Word write: loads on the last symbol of a word in a selected slot.
    assign write_enable = tag_data.valid && tag_data.word_last && slot_selected;

    tdmr_clock_gate u_write_gate (
        .clk        (clk),
        .enable     (write_enable),
        .test_enable(scan_en),
        .gated_clk  (write_clock)
    );

    a_write_gate: assert property (@(posedge clk) disable iff (!rst_n)
        (tag_data.valid && tag_data.word_last && slot_selected) |-> write_enable)
        else $error("demux: write word loads with its gate closed");

    always_ff @(posedge write_clock) begin
        write_data <= {soft_pair, packed_symbols};
        write_address <= slot_fresh ? slot_base : write_address + 12'd1;
    end

    // Frame progress on the data side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            write_valid <= tag_data.valid && tag_data.word_last && slot_selected;
            frame_done <= tag_data.valid && tag_data.frame_last;
        end
    end

    // Progress: loads at frame start and on each tagged symbol.
    assign progress_enable = state == STATE_START || tag_data.valid;

    tdmr_clock_gate u_progress_gate (
        .clk        (clk),
        .enable     (progress_enable),
        .test_enable(scan_en),
        .gated_clk  (progress_clock)
    );

    a_progress_gate: assert property (@(posedge clk) disable iff (!rst_n)
        (state == STATE_START || tag_data.valid) |-> progress_enable)
        else $error("demux: frame progress loads with its gate closed");

    always_ff @(posedge progress_clock or negedge rst_n) begin
        if (!rst_n) begin
            data_slot <= 7'd0;
            slot_fresh <= 1'b0;
            taken <= 8'd0;
        end else if (state == STATE_START) begin
            data_slot <= 7'd0;
            slot_fresh <= 1'b1;
            taken <= 8'd0;
        end else if (tag_data.slot_last) begin
            data_slot <= data_slot + 7'd1;
            slot_fresh <= 1'b1;
            taken <= taken | slot_take;
        end else if (tag_data.word_last) begin
            slot_fresh <= 1'b0;
        end
    end

    assign frame_entries = taken;

endmodule
