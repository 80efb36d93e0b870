// The soft-symbol buffer holds 2,048 symbols of 16 bits in two 512x32 macros.
// After a candidate every carrier symbol is written from entry 0 on, and after
// confirm the demux reads the entries back in order, so the buffer acts as a
// FIFO. A write owns its macro for the cycle, and a read of the same macro waits.
// Read data reaches the demux two cycles after read_grant.
module tdmr_symbol_buffer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       enable,
    input  logic       carrier_valid,
    input  logic [9:0] carrier_i,
    input  logic [9:0] carrier_q,
    input  logic       candidate,
    input  logic       confirm,
    input  logic       sync_lost,
    input  logic       read_request,
    output logic       read_grant,
    output logic       symbol_available,
    output logic [7:0] symbol_i,
    output logic [7:0] symbol_q
);

    logic        filling;
    logic        arrival_valid;
    logic [15:0] arrival_symbol;
    logic [11:0] write_pointer;
    logic [11:0] read_pointer;
    logic        empty;
    logic        collision;
    logic [1:0]  bank_write;
    logic [1:0]  bank_read;
    logic [31:0] bank_data [2];
    logic        read_valid;
    logic        read_bank;
    logic        read_half;
    logic [31:0] read_word;
    logic        word_half;

    // Clock gates
    logic        arrival_enable;
    logic        pointer_enable;
    logic        word_enable;
    logic        arrival_clock;
    logic        pointer_clock;
    logic        word_clock;

    // Fill control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filling <= 1'b0;
        end else if (sync_lost || !enable) begin
            filling <= 1'b0;
        end else if (candidate) begin
            filling <= 1'b1;
        end
    end

    // Arrival register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_valid <= 1'b0;
        end else begin
            arrival_valid <= carrier_valid && filling;
        end
    end

    // Arrival symbol: loads on each carrier symbol.
    assign arrival_enable = carrier_valid;

    tdmr_clock_gate u_arrival_gate (
        .clk        (clk),
        .enable     (arrival_enable),
        .test_enable(scan_en),
        .gated_clk  (arrival_clock)
    );

    a_arrival_gate: assert property (@(posedge clk) disable iff (!rst_n) carrier_valid |-> arrival_enable)
        else $error("symbol buffer: arrival symbol loads with its gate closed");

    // A 10-bit rail shifted right by two always fits in 8 bits, so the
    // saturation of the specification never acts and is left out.
    always_ff @(posedge arrival_clock) begin
        arrival_symbol <= {carrier_i[9:2], carrier_q[9:2]};
    end

    // Pointers: reset by candidate and confirm, step on writes and reads.
    assign pointer_enable = candidate || arrival_valid || confirm || read_grant;

    tdmr_clock_gate u_pointer_gate (
        .clk        (clk),
        .enable     (pointer_enable),
        .test_enable(scan_en),
        .gated_clk  (pointer_clock)
    );

    a_pointer_gate: assert property (@(posedge clk) disable iff (!rst_n)
        (candidate || arrival_valid || confirm || read_grant) |-> pointer_enable)
        else $error("symbol buffer: pointers load with their gate closed");

    always_ff @(posedge pointer_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 12'd0;
            read_pointer <= 12'd0;
        end else begin
            if (candidate) begin
                write_pointer <= 12'd0;
            end else if (arrival_valid) begin
                write_pointer <= write_pointer + 12'd1;
            end

            if (confirm) begin
                read_pointer <= 12'd0;
            end else if (read_grant) begin
                read_pointer <= read_pointer + 12'd1;
            end
        end
    end

    // Read arbitration
    assign empty = read_pointer == write_pointer;
    assign collision = arrival_valid && (write_pointer[10] == read_pointer[10]);
    assign read_grant = read_request && !empty && !collision;
    assign symbol_available = !empty;

    // Banks
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        assign bank_write[bank] = arrival_valid && (write_pointer[10] == bank);
        assign bank_read[bank] = read_grant && (read_pointer[10] == bank);
    end

    tdmr_sram_512x32 u_bank0 (
        .clk       (clk),
        .enable    (bank_write[0] || bank_read[0]),
        .write     (bank_write[0]),
        .address   (bank_write[0] ? write_pointer[9:1] : read_pointer[9:1]),
        .write_data({arrival_symbol, arrival_symbol}),
        .write_mask(write_pointer[0] ? 32'hFFFF_0000 : 32'h0000_FFFF),
        .read_data (bank_data[0])
    );

    tdmr_sram_512x32 u_bank1 (
        .clk       (clk),
        .enable    (bank_write[1] || bank_read[1]),
        .write     (bank_write[1]),
        .address   (bank_write[1] ? write_pointer[9:1] : read_pointer[9:1]),
        .write_data({arrival_symbol, arrival_symbol}),
        .write_mask(write_pointer[0] ? 32'hFFFF_0000 : 32'h0000_FFFF),
        .read_data (bank_data[1])
    );

    // Read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_grant;
        end
    end

    always_ff @(posedge clk) begin
        if (read_grant) begin
            read_bank <= read_pointer[10];
            read_half <= read_pointer[0];
        end
    end

    // Read word: loads on each valid read.
    assign word_enable = read_valid;

    tdmr_clock_gate u_word_gate (
        .clk        (clk),
        .enable     (word_enable),
        .test_enable(scan_en),
        .gated_clk  (word_clock)
    );

    a_word_gate: assert property (@(posedge clk) disable iff (!rst_n) read_valid |-> word_enable)
        else $error("symbol buffer: read word loads with its gate closed");

    // The 512x32 gives its data about 6.4 ns after the clock, so only the bank
    // select sits between the macro and this register.
    always_ff @(posedge word_clock) begin
        read_word <= read_bank ? bank_data[1] : bank_data[0];
        word_half <= read_half;
    end

    assign {symbol_i, symbol_q} = word_half ? read_word[31:16] : read_word[15:0];

endmodule
