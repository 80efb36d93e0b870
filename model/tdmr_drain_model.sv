// Cycle model of the drain with the original banking: one 2048x64 array per frame buffer
module tdmr_drain_model (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            start,
    input  logic            start_buffer,
    input  logic [7:0]      active,
    input  logic [9:0]      rows,
    input  logic [9:0]      columns,
    input  logic [9:0]      length,
    input  logic            out_ready,
    output logic            out_valid,
    output logic [31:0]     out_data,
    output logic            busy
);

    localparam int QUEUE = 5;

    logic [63:0] memory [2][2048];

    // Address generator
    logic        running;
    logic        buffer;
    logic [7:0]  entries;
    logic [9:0]  frame_rows;
    logic [9:0]  frame_columns;
    logic [9:0]  frame_length;
    logic [2:0]  entry;
    logic [9:0]  row;
    logic [9:0]  column;

    // Pipeline: address register, strip register, macro output, capture register
    logic        address_valid;
    logic [11:0] address_word;
    logic        address_buffer;
    logic [1:0]  address_flags;
    logic        strip_valid;
    logic [11:0] strip_word;
    logic        strip_buffer;
    logic [1:0]  strip_flags;
    logic        macro_valid;
    logic [63:0] macro_data;
    logic        macro_half;
    logic [1:0]  macro_flags;
    logic        capture_valid;
    logic [31:0] capture_data;

    // Output queue, head first
    logic [31:0] queue [QUEUE];
    int          queue_count;

    int          in_flight;
    logic        transfer;

    task automatic write_word(input int frame_buffer, input int word, input logic [31:0] data);
        memory[frame_buffer][word >> 1][(word & 1) * 32 +: 32] = data;
    endtask

    function automatic int first_entry(input logic [7:0] mask, input int from);
        for (int k = from; k < 8; k++) begin
            if (mask[k]) begin
                return k;
            end
        end
        return 8;
    endfunction

    assign out_valid = queue_count > 0;
    assign out_data = queue[0];
    assign in_flight = int'(address_valid) + int'(strip_valid) + int'(macro_valid) + int'(capture_valid);
    assign transfer = out_valid && out_ready;
    assign busy = running || in_flight > 0 || queue_count > 0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            buffer <= 1'b0;
            entries <= '0;
            frame_rows <= '0;
            frame_columns <= '0;
            frame_length <= '0;
            entry <= '0;
            row <= '0;
            column <= '0;
            address_valid <= 1'b0;
            address_word <= '0;
            address_buffer <= 1'b0;
            address_flags <= '0;
            strip_valid <= 1'b0;
            strip_word <= '0;
            strip_buffer <= 1'b0;
            strip_flags <= '0;
            macro_valid <= 1'b0;
            macro_data <= '0;
            macro_half <= 1'b0;
            macro_flags <= '0;
            capture_valid <= 1'b0;
            capture_data <= '0;
            queue_count <= 0;
            for (int i = 0; i < QUEUE; i++) begin
                queue[i] <= '0;
            end
        end else begin
            logic        next_running;
            logic [2:0]  next_entry;
            logic [9:0]  next_row;
            logic [9:0]  next_column;
            logic [7:0]  mask;
            logic [9:0]  rows_now;
            logic [9:0]  columns_now;
            logic [9:0]  length_now;
            logic        buffer_now;
            int          count;
            int          last_entry;

            // Frame start takes the settings of the new frame
            next_running = running;
            next_entry = entry;
            next_row = row;
            next_column = column;
            mask = entries;
            rows_now = frame_rows;
            columns_now = frame_columns;
            length_now = frame_length;
            buffer_now = buffer;
            if (start) begin
                mask = active;
                rows_now = rows;
                columns_now = columns;
                length_now = length;
                buffer_now = start_buffer;
                next_entry = 3'(first_entry(active, 0));
                next_row = '0;
                next_column = '0;
                next_running = active != 0 && rows != 0 && columns != 0;
                entries <= active;
                frame_rows <= rows;
                frame_columns <= columns;
                frame_length <= length;
                buffer <= start_buffer;
            end

            // Read issue under the credit count
            address_valid <= 1'b0;
            if (next_running && (in_flight + queue_count - int'(transfer) < QUEUE)) begin
                last_entry = 7;
                while (last_entry > 0 && !mask[last_entry]) begin
                    last_entry--;
                end
                address_valid <= 1'b1;
                address_buffer <= buffer_now;
                address_word <= 12'(int'(next_entry) * int'(length_now) + int'(next_row) * int'(columns_now) + int'(next_column));
                address_flags[0] <= next_row == 0 && next_column == 0;
                address_flags[1] <= int'(next_entry) == last_entry && next_row == rows_now - 1 && next_column == columns_now - 1;
                if (next_row != rows_now - 1) begin
                    next_row = next_row + 1;
                end else begin
                    next_row = '0;
                    if (next_column != columns_now - 1) begin
                        next_column = next_column + 1;
                    end else begin
                        next_column = '0;
                        if (first_entry(mask, int'(next_entry) + 1) == 8) begin
                            next_running = 1'b0;
                        end else begin
                            next_entry = 3'(first_entry(mask, int'(next_entry) + 1));
                        end
                    end
                end
            end
            running <= next_running;
            entry <= next_entry;
            row <= next_row;
            column <= next_column;

            // Strip register, macro read, capture
            strip_valid <= address_valid;
            strip_word <= address_word;
            strip_buffer <= address_buffer;
            strip_flags <= address_flags;
            macro_valid <= strip_valid;
            if (strip_valid) begin
                macro_data <= memory[strip_buffer][strip_word[11:1]];
                macro_half <= strip_word[0];
                macro_flags <= strip_flags;
            end
            capture_valid <= macro_valid;
            if (macro_valid) begin
                capture_data <= {macro_flags, macro_half ? macro_data[61:32] : macro_data[29:0]};
            end

            // Output queue, head is the output register
            count = queue_count;
            if (transfer) begin
                for (int i = 0; i < QUEUE - 1; i++) begin
                    queue[i] <= queue[i + 1];
                end
                count--;
            end
            if (capture_valid) begin
                queue[count] <= capture_data;
                count++;
            end
            queue_count <= count;
        end
    end

endmodule
