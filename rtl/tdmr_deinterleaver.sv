// The deinterleaver holds two frame buffers of 4,096 words in four strips, the drain and the output queue.
// The demux writes one frame buffer while the drain reads the other, and they
// swap when a finished frame is handed to an idle drain. Each frame buffer has
// its own port registers (cycle 0), loaded from the writer or the drain, so
// the long wires to the strips carry no logic. A read takes exactly four
// cycles from its port register to the output register.
module tdmr_deinterleaver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write_valid,
    input  logic [11:0] write_address,
    input  logic [29:0] write_data,
    input  logic        frame_done,
    input  logic [9:0]  frame_rows,
    input  logic [9:0]  frame_columns,
    input  logic [7:0]  frame_entries,
    input  logic [83:0] frame_bases,
    input  logic        out_ready,
    output logic        out_valid,
    output logic [31:0] out_data,
    output logic        draining,
    output logic        overrun_event,
    output logic        frame_drained_event
);

    logic        writer_buffer;
    logic        handoff;
    logic        read_pending;
    logic [11:0] read_address;
    logic        first_word;
    logic        last_word;
    logic        credit;
    logic        issue;

    logic [3:0]  port_access;
    logic [1:0]  port_write;
    logic [9:0]  port_address [2];
    logic [1:0]  port_half;
    logic [29:0] port_data [2];
    logic        data_enable;
    logic        data_clock;

    logic [1:0]  flags [4];
    logic [3:0]  strip_valid;
    logic [31:0] strip_data [4];
    logic        push;
    logic [29:0] push_bits;

    // Frame hand-off
    assign handoff = frame_done && !draining;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_buffer <= 1'b0;
            overrun_event <= 1'b0;
        end else begin
            overrun_event <= frame_done && draining;
            if (handoff) begin
                writer_buffer <= !writer_buffer;
            end
        end
    end

    // Drain
    tdmr_drain_address u_drain_address (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (handoff),
        .rows      (frame_rows),
        .columns   (frame_columns),
        .entries   (frame_entries),
        .bases     (frame_bases),
        .issue     (issue),
        .pending   (read_pending),
        .address   (read_address),
        .first_word(first_word),
        .last_word (last_word),
        .active    (draining),
        .done      (frame_drained_event)
    );

    assign issue = read_pending && credit;

    // Port registers, cycle 0
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_port
        logic        from_writer;
        logic        request;
        logic [11:0] word;

        assign from_writer = writer_buffer == buffer;
        assign request = from_writer ? write_valid : issue;
        assign word = from_writer ? write_address : read_address;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                port_access[2*buffer] <= 1'b0;
                port_access[2*buffer+1] <= 1'b0;
                port_write[buffer] <= 1'b0;
            end else begin
                port_access[2*buffer] <= request && !word[1];
                port_access[2*buffer+1] <= request && word[1];
                port_write[buffer] <= from_writer;
            end
        end

        // Only the access bits wait for out_ready. The address is taken every
        // cycle and the data only on writes, which keeps the credit path short.
        always_ff @(posedge clk) begin
            port_address[buffer] <= word[11:2];
            port_half[buffer] <= word[0];
        end
    end

    // Port data: loads on writes.
    assign data_enable = write_valid;

    tdmr_clock_gate u_data_gate (
        .clk        (clk),
        .enable     (data_enable),
        .test_enable(scan_en),
        .gated_clk  (data_clock)
    );

    a_data_gate: assert property (@(posedge clk) disable iff (!rst_n) write_valid |-> data_enable)
        else $error("deinterleaver: port data loads with its gate closed");

    always_ff @(posedge data_clock) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
            if (writer_buffer == buffer) begin
                port_data[buffer] <= write_data;
            end
        end
    end

    // Strips 2f and 2f + 1 hold frame buffer f
    tdmr_strip u_strip0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (port_access[0]),
        .write     (port_write[0]),
        .address   (port_address[0]),
        .half      (port_half[0]),
        .write_data(port_data[0]),
        .read_valid(strip_valid[0]),
        .read_data (strip_data[0])
    );

    tdmr_strip u_strip1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (port_access[1]),
        .write     (port_write[0]),
        .address   (port_address[0]),
        .half      (port_half[0]),
        .write_data(port_data[0]),
        .read_valid(strip_valid[1]),
        .read_data (strip_data[1])
    );

    tdmr_strip u_strip2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (port_access[2]),
        .write     (port_write[1]),
        .address   (port_address[1]),
        .half      (port_half[1]),
        .write_data(port_data[1]),
        .read_valid(strip_valid[2]),
        .read_data (strip_data[2])
    );

    tdmr_strip u_strip3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .access    (port_access[3]),
        .write     (port_write[1]),
        .address   (port_address[1]),
        .half      (port_half[1]),
        .write_data(port_data[1]),
        .read_valid(strip_valid[3]),
        .read_data (strip_data[3])
    );

    // Word flags travel beside the read, bit 31 last of frame and bit 30 first of channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 4; stage++) begin
                flags[stage] <= 2'b00;
            end
        end else begin
            flags[0] <= issue ? {last_word, first_word} : 2'b00;
            for (int stage = 1; stage < 4; stage++) begin
                flags[stage] <= flags[stage-1];
            end
        end
    end

    // Strip mux, cycle 3
    always_comb begin
        push_bits = 30'd0;
        for (int strip = 0; strip < 4; strip++) begin
            if (strip_valid[strip]) begin
                push_bits = push_bits | strip_data[strip][29:0];
            end
        end
    end

    assign push = strip_valid != 4'd0;

    tdmr_output_queue u_output_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .issue    (issue),
        .credit   (credit),
        .push     (push),
        .push_data({flags[3], push_bits}),
        .out_ready(out_ready),
        .out_valid(out_valid),
        .out_data (out_data)
    );

endmodule
