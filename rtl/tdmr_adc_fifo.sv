// ADC to core sample FIFO, 8 words of 23 bits.
// The write half runs on adc_clk and writes the ADC register's word on every
// edge, and the read half takes each word out of the write half's registers
// once the synchronized Gray write pointer shows it. A reset of either domain
// resets both halves, and samples are dropped until the read half is known to
// be out of reset and while the FIFO is full. Each word carries the ADC
// sample count modulo eight, and after lost samples the read half drops words
// until a whole number of symbols is lost, so the core keeps the symbol phase.
module tdmr_adc_fifo (
    input  logic        adc_clk,
    input  logic        adc_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [22:0] write_data,
    output logic        read_valid,
    output logic [19:0] read_data,
    output logic        adc_in_reset
);

    // Reset of each half
    logic core_ready_in_adc;
    logic adc_ready_in_core;
    logic write_rst_n;
    logic read_rst_n;

    tdmr_sync #(
        .WIDTH      (1),
        .STAGES     (2),
        .RESET_VALUE(1'b0)
    ) u_core_ready_sync (
        .clk  (adc_clk),
        .rst_n(adc_rst_n),
        .d    (rst_n),
        .q    (core_ready_in_adc)
    );

    tdmr_sync #(
        .WIDTH      (1),
        .STAGES     (2),
        .RESET_VALUE(1'b0)
    ) u_adc_ready_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (adc_rst_n),
        .q    (adc_ready_in_core)
    );

    // Gates rather than a multiplexer on test_mode, because a multiplexer
    // built of gates can glitch an asynchronous clear.
    assign write_rst_n = adc_rst_n & (core_ready_in_adc | test_mode);
    assign read_rst_n = rst_n & (adc_ready_in_core | test_mode);

    // Read half held by the ADC domain's reset
    assign adc_in_reset = ~adc_ready_in_core;

    // Write half
    logic        read_ready;
    logic        read_ready_in_adc;
    logic [3:0]  read_gray;
    logic [3:0]  read_gray_in_adc;
    logic [3:0]  write_binary;
    logic [3:0]  write_gray;
    logic [3:0]  write_binary_next;
    logic        full;
    logic        write_enable;
    logic [22:0] memory [8];

    tdmr_sync #(
        .WIDTH      (1),
        .STAGES     (2),
        .RESET_VALUE(1'b0)
    ) u_read_ready_sync (
        .clk  (adc_clk),
        .rst_n(write_rst_n),
        .d    (read_ready),
        .q    (read_ready_in_adc)
    );

    tdmr_sync #(
        .WIDTH      (4),
        .STAGES     (3),
        .RESET_VALUE(4'b0000)
    ) u_read_pointer_sync (
        .clk  (adc_clk),
        .rst_n(write_rst_n),
        .d    (read_gray),
        .q    (read_gray_in_adc)
    );

    assign full = (write_gray == {~read_gray_in_adc[3:2], read_gray_in_adc[1:0]});
    assign write_enable = read_ready_in_adc & ~full;
    assign write_binary_next = write_binary + 4'd1;

    always_ff @(posedge adc_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Words are never read before the write pointer shows them, and need no reset.
    always_ff @(posedge adc_clk) begin
        if (write_enable) begin
            memory[write_binary[2:0]] <= write_data;
        end
    end

    // Read half
    logic [3:0]  write_gray_in_core;
    logic [3:0]  read_binary;
    logic [3:0]  read_binary_next;
    logic [2:0]  spacing;
    logic        read_enable;
    logic [22:0] word;
    logic        waiting;
    logic        emit;
    logic        in_step;

    tdmr_sync #(
        .WIDTH      (4),
        .STAGES     (3),
        .RESET_VALUE(4'b0000)
    ) u_write_pointer_sync (
        .clk  (clk),
        .rst_n(read_rst_n),
        .d    (write_gray),
        .q    (write_gray_in_core)
    );

    // A word is taken once the previous one has left or been dropped. Samples
    // leave at least six cycles apart, because synchronizer settling can show
    // two writes only five core cycles apart.
    assign read_enable = (write_gray_in_core != read_gray) & ~waiting;
    assign read_binary_next = read_binary + 4'd1;
    assign emit = waiting & in_step & (spacing == 3'd0);

    always_ff @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_ready <= 1'b0;
            read_binary <= 4'd0;
            read_gray <= 4'd0;
            spacing <= 3'd0;
            waiting <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_ready <= 1'b1;
            read_valid <= emit;
            if (read_enable) begin
                read_binary <= read_binary_next;
                read_gray <= read_binary_next ^ (read_binary_next >> 1);
                waiting <= 1'b1;
            end else if (emit || !in_step) begin
                waiting <= 1'b0;
            end
            if (emit) begin
                spacing <= 3'd5;
            end else if (spacing != 3'd0) begin
                spacing <= spacing - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_enable) begin
            word <= memory[read_binary[2:0]];
        end
    end

    always_ff @(posedge clk) begin
        if (emit) begin
            read_data <= word[19:0];
        end
    end

    // Sample count
    // The count of the last sample taken is kept through the ADC domain's
    // reset, and a core reset lets the first word set it. It moves only with
    // read_valid, because a reset of the read half can clear read_valid in the
    // cycle that it rises. A word whose count is not the next one is dropped.
    logic [2:0] expected_count;
    logic       counting;

    assign in_step = ~counting | (word[22:20] == expected_count);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_count <= 3'd0;
            counting <= 1'b0;
        end else if (read_valid) begin
            expected_count <= word[22:20] + 3'd1;
            counting <= 1'b1;
        end
    end

endmodule
