`timescale 1ns/1ps

// Checks of the reference drain on its own: order, flags, latency, credit and queue
module tdmr_drain_model_tb;

    import tdmr_tb_pkg::*;
    import tdmr_model_pkg::*;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic [7:0]  active = '0;
    logic [9:0]  rows = 10'd1;
    logic [9:0]  columns = 10'd1;
    logic [9:0]  length = 10'd1;
    logic        ready = 1'b1;
    logic        valid;
    logic [31:0] data;
    logic        busy;

    always #5 clk = ~clk;

    tdmr_drain_model model (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .start_buffer(1'b1),
        .active      (active),
        .rows        (rows),
        .columns     (columns),
        .length      (length),
        .out_ready   (ready),
        .out_valid   (valid),
        .out_data    (data),
        .busy        (busy)
    );

    int          failures = 0;
    logic [31:0] expected [4096];
    int          expected_count = 0;
    int          received = 0;
    longint      cycle = 0;
    longint      start_cycle = 0;
    longint      first_valid_cycle = -1;
    int          ready_mode = 0;
    int          low_run = 0;
    logic        previous_valid = 1'b0;
    logic        previous_ready = 1'b0;
    logic [31:0] previous_data = '0;

    task automatic fail(input string message);
        failures++;
        if (failures < 20) begin
            $display("BENCH FAIL %s (cycle %0d)", message, cycle);
        end
    endtask

    // Word w of entry k carries its own address, so any misplaced read shows
    task automatic load_and_expect(input logic [7:0] mask, input int r, input int c, input int l);
        int last;
        settings_t settings;
        settings = '0;
        settings.rows = 10'(r);
        settings.columns = 10'(c);
        last = -1;
        for (int k = 0; k < 8; k++) begin
            for (int w = 0; w < l; w++) begin
                model.write_word(1, buffer_word(k, w, l), {2'b11, 14'h0, 4'(k), 12'(w)});
            end
            if (mask[k]) begin
                last = k;
            end
        end
        expected_count = 0;
        for (int k = 0; k < 8; k++) begin
            if (mask[k]) begin
                for (int n = 0; n < r * c; n++) begin
                    expected[expected_count] = {k == last && n == r * c - 1, n == 0, 14'h0, 4'(k), 12'(drain_word(n, settings))};
                    expected_count++;
                end
            end
        end
    endtask

    task automatic run_frame(input logic [7:0] mask, input int r, input int c, input int mode, input string what);
        ready_mode = -1;
        received = 0;
        expected_count = 0;
        load_and_expect(mask, r, c, r * c);
        @(posedge clk);
        #1;
        active = mask;
        rows = 10'(r);
        columns = 10'(c);
        length = 10'(r * c);
        ready_mode = mode;
        received = 0;
        first_valid_cycle = -1;
        start = 1'b1;
        @(posedge clk);
        #1;
        start = 1'b0;
        repeat (20 * expected_count + 40) begin
            @(posedge clk);
            if (received == expected_count && !busy) begin
                break;
            end
        end
        if (received != expected_count) begin
            fail($sformatf("%s: %0d of %0d words", what, received, expected_count));
        end
        if (mode == 0 && expected_count > 0 && first_valid_cycle != start_cycle + 4) begin
            fail($sformatf("%s: first word %0d cycles after the address register, not 4", what, first_valid_cycle - start_cycle));
        end
        $display("%s: %0d words", what, expected_count);
    endtask

    // Ready patterns: 0 high, 1 random, 2 stalls of 1 to 6 cycles, 3 long stalls
    always @(posedge clk) begin
        cycle <= cycle + 1;
        case (ready_mode)
            -1, 0: ready <= 1'b1;
            1: ready <= mix64(64'(cycle) ^ 64'h1234)[1:0] != 0;
            2: begin
                if (low_run > 0) begin
                    low_run <= low_run - 1;
                    ready <= 1'b0;
                end else if (mix64(64'(cycle))[3:0] == 0) begin
                    low_run <= int'(mix64(64'(cycle) + 7) % 6);
                    ready <= 1'b0;
                end else begin
                    ready <= 1'b1;
                end
            end
            default: ready <= (cycle % 40) >= 20;
        endcase
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (previous_valid && !previous_ready && (!valid || data !== previous_data)) begin
                fail("a waiting word changes or disappears");
            end
            if (start) begin
                start_cycle = cycle + 1;
            end
            if (valid && first_valid_cycle < 0) begin
                first_valid_cycle = cycle;
            end
            if (valid && ready) begin
                if (received >= expected_count || data !== expected[received]) begin
                    fail($sformatf("word %0d is 0x%08h, expected 0x%08h", received, data, expected[received]));
                end
                received++;
            end

            // With ready high, words leave every cycle from first to last
            if (ready_mode == 0 && received > 0 && received < expected_count && !valid) begin
                fail("a gap in a drain with out_ready high");
            end

            // After a long stall the queue empties at a word a cycle while new reads refill it
            if (ready_mode == 3 && ready && previous_ready && received > 0 && received < expected_count && !valid) begin
                fail("a gap after a stall");
            end
        end
        previous_valid = valid;
        previous_ready = ready;
        previous_data = data;
    end

    initial begin
        #22 rst_n = 1'b1;
        run_frame(8'hFF, 1, 1, 0, "eight entries of one word, ready high");
        run_frame(8'b1011_0101, 2, 3, 0, "five entries, two rows by three columns, ready high");
        run_frame(8'b0000_0001, 3, 2, 0, "one entry, three rows by two columns, ready high");
        run_frame(8'hFF, 4, 4, 1, "eight entries of 16 words, random ready");
        run_frame(8'b0110_0110, 5, 3, 2, "four entries, stalls of 1 to 6 cycles");
        run_frame(8'hFF, 8, 6, 3, "eight entries of 48 words, long stalls");
        run_frame(8'h00, 2, 2, 0, "no entry");
        run_frame(8'b1000_0000, 1, 7, 1, "last entry alone, random ready");
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d checks failed", failures);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
