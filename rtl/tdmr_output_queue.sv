// The output queue holds five words, the head being the output register, and counts the read credits.
// A word is counted from the cycle its read is issued until it is transferred.
// A transfer frees its credit for a read issued at the same edge, so with
// out_ready high one word leaves and one read is issued every cycle.
module tdmr_output_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        issue,
    output logic        credit,
    input  logic        push,
    input  logic [31:0] push_data,
    input  logic        out_ready,
    output logic        out_valid,
    output logic [31:0] out_data
);

    logic [2:0]  outstanding;
    logic        transfer;
    logic        head_free;
    logic [31:0] entry [4];
    logic [1:0]  read_index;
    logic [1:0]  write_index;
    logic [2:0]  stored;
    logic        take_stored;
    logic        store_push;

    // Clock gates
    logic        head_enable;
    logic        entry_enable;
    logic        head_clock;
    logic        entry_clock;

    assign transfer = out_valid && out_ready;
    assign credit = outstanding != 3'd5 || transfer;

    // Credits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 3'd0;
        end else if (issue && !transfer) begin
            outstanding <= outstanding + 3'd1;
        end else if (transfer && !issue) begin
            outstanding <= outstanding - 3'd1;
        end
    end

    // Head register
    assign head_free = !out_valid || transfer;
    assign take_stored = head_free && stored != 3'd0;
    assign store_push = push && !(head_free && stored == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (head_free) begin
            out_valid <= stored != 3'd0 || push;
        end
    end

    // Head data: loads from an entry or a push while the head is free.
    assign head_enable = take_stored || (head_free && push);

    tdmr_clock_gate u_head_gate (
        .clk        (clk),
        .enable     (head_enable),
        .test_enable(scan_en),
        .gated_clk  (head_clock)
    );

    a_head_gate: assert property (@(posedge clk) disable iff (!rst_n) (take_stored || (head_free && push)) |-> head_enable)
        else $error("output queue: head data loads with its gate closed");

    always_ff @(posedge head_clock) begin
        if (take_stored) begin
            out_data <= entry[read_index];
        end else begin
            out_data <= push_data;
        end
    end

    // Entries behind the head
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 2'd0;
            write_index <= 2'd0;
            stored <= 3'd0;
        end else begin
            if (take_stored) begin
                read_index <= read_index + 2'd1;
            end
            if (store_push) begin
                write_index <= write_index + 2'd1;
            end
            if (store_push && !take_stored) begin
                stored <= stored + 3'd1;
            end else if (take_stored && !store_push) begin
                stored <= stored - 3'd1;
            end
        end
    end

    // Every pushed word is written to the free entry, even one that goes
    // straight to the head, so that out_ready only moves the indexes. The entry
    // is free because all four are never full while a read is in flight.
    assign entry_enable = push;

    tdmr_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (entry_enable),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
    );

    a_entry_gate: assert property (@(posedge clk) disable iff (!rst_n) push |-> entry_enable)
        else $error("output queue: entries load with their gate closed");

    always_ff @(posedge entry_clock) begin
        entry[write_index] <= push_data;
    end

endmodule
