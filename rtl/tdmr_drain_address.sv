// The drain address generator walks a frame column by column for each taken entry.
// The next read waits in the pending register until the output queue has a
// credit for it. The address steps by C and wraps to the next column after R
// steps, and the next taken entry and its base are looked up one entry ahead,
// so entries follow each other without a gap.
module tdmr_drain_address (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [9:0]  rows,
    input  logic [9:0]  columns,
    input  logic [7:0]  entries,
    input  logic [83:0] bases,
    input  logic        issue,
    output logic        pending,
    output logic [11:0] address,
    output logic        first_word,
    output logic        last_word,
    output logic        active,
    output logic        done
);

    // Frame copy
    logic [9:0]  last_row;
    logic [9:0]  last_column;
    logic [9:0]  stride;
    logic [7:0]  entry_enable;
    logic [83:0] entry_base;

    // Position
    logic [11:0] column_address;
    logic [9:0]  rows_left;
    logic [9:0]  columns_left;
    logic        next_valid;
    logic [2:0]  next_entry;
    logic [11:0] next_base;
    logic        advance;
    logic        entry_end;

    // Lookahead
    logic        start_valid;
    logic [2:0]  start_entry;
    logic        follow_valid;
    logic [2:0]  follow_entry;

    // Clock gates
    logic        copy_enable;
    logic        walk_enable;
    logic        copy_clock;
    logic        walk_clock;

    function automatic logic [3:0] lowest_entry(input logic [7:0] candidates);
        lowest_entry = 4'd0;
        for (int k = 7; k >= 0; k--) begin
            if (candidates[k]) begin
                lowest_entry = {1'b1, 3'(k)};
            end
        end
    endfunction

    function automatic logic [11:0] base_of(input logic [83:0] table_bits, input logic [2:0] entry);
        base_of = 12'd0;
        for (int k = 1; k < 8; k++) begin
            if (entry == 3'(k)) begin
                base_of = table_bits[12*(k-1) +: 12];
            end
        end
    endfunction

    assign {start_valid, start_entry} = lowest_entry(entries);
    assign {follow_valid, follow_entry} = lowest_entry(entry_enable & (8'hFE << next_entry));

    assign advance = active && (!pending || issue);
    assign entry_end = rows_left == 10'd0 && columns_left == 10'd0;
    assign last_word = entry_end && !next_valid;

    // Frame copy: loads on start.
    assign copy_enable = start;

    tdmr_clock_gate u_copy_gate (
        .clk        (clk),
        .enable     (copy_enable),
        .test_enable(scan_en),
        .gated_clk  (copy_clock)
    );

    a_copy_gate: assert property (@(posedge clk) disable iff (!rst_n) start |-> copy_enable)
        else $error("drain address: frame copy loads with its gate closed");

    always_ff @(posedge copy_clock) begin
        last_row <= rows - 10'd1;
        last_column <= columns - 10'd1;
        stride <= columns;
        entry_enable <= entries;
        entry_base <= bases;
    end

    // Walk: position and addresses load on start and on each advance.
    assign walk_enable = start || advance;

    tdmr_clock_gate u_walk_gate (
        .clk        (clk),
        .enable     (walk_enable),
        .test_enable(scan_en),
        .gated_clk  (walk_clock)
    );

    a_walk_gate: assert property (@(posedge clk) disable iff (!rst_n) (start || advance) |-> walk_enable)
        else $error("drain address: walk loads with its gate closed");

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= advance && last_word;
        end
    end

    // Row and column counts are zero whenever the drain is idle, so the first
    // advance after start takes the branch that loads the first entry.
    always_ff @(posedge walk_clock or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            pending <= 1'b0;
            first_word <= 1'b0;
            rows_left <= 10'd0;
            columns_left <= 10'd0;
            next_valid <= 1'b0;
            next_entry <= 3'd0;
        end else if (start) begin
            active <= 1'b1;
            next_valid <= start_valid;
            next_entry <= start_entry;
        end else if (rows_left != 10'd0) begin
            rows_left <= rows_left - 10'd1;
            first_word <= 1'b0;
        end else if (columns_left != 10'd0) begin
            rows_left <= last_row;
            columns_left <= columns_left - 10'd1;
            first_word <= 1'b0;
        end else if (next_valid) begin
            rows_left <= last_row;
            columns_left <= last_column;
            first_word <= 1'b1;
            pending <= 1'b1;
            next_valid <= follow_valid;
            next_entry <= follow_entry;
        end else begin
            pending <= 1'b0;
            active <= 1'b0;
        end
    end

    // Addresses
    always_ff @(posedge walk_clock) begin
        if (start) begin
            next_base <= base_of(bases, start_entry);
        end else if (rows_left != 10'd0) begin
            address <= address + 12'(stride);
        end else if (columns_left != 10'd0) begin
            address <= column_address + 12'd1;
            column_address <= column_address + 12'd1;
        end else if (next_valid) begin
            address <= next_base;
            column_address <= next_base;
            next_base <= base_of(entry_base, follow_entry);
        end
    end

endmodule
