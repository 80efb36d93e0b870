// Proof harness: the ADC side of the input stage against one whose sample count is never reset
module count_reset (
    input  logic       adc_clk,
    input  logic       clk,
    input  logic       adc_rst_n,
    input  logic       rst_n,
    input  logic [9:0] adc_i,
    input  logic [9:0] adc_q
);

    // Domain resets, as the top builds them
    logic core_rst_n;
    logic adc_domain_rst_n;

    tdmr_reset_sync u_core_reset (
        .clk      (clk),
        .rst_n_in (rst_n),
        .test_mode(1'b0),
        .rst_n_out(core_rst_n)
    );

    tdmr_reset_sync u_adc_reset (
        .clk      (adc_clk),
        .rst_n_in (adc_rst_n),
        .test_mode(1'b0),
        .rst_n_out(adc_domain_rst_n)
    );

    // Released count and FIFO
    logic        count_rst_n_released;
    logic [22:0] sample_released;
    logic        valid_released;
    logic [19:0] data_released;
    logic        in_reset_released;

    tdmr_reset_sync u_count_reset_released (
        .clk      (adc_clk),
        .rst_n_in (rst_n),
        .test_mode(1'b0),
        .rst_n_out(count_rst_n_released)
    );

    adc_register_cut register_released (
        .adc_clk    (adc_clk),
        .adc_rst_n  (adc_domain_rst_n),
        .count_rst_n(count_rst_n_released),
        .adc_i      (adc_i),
        .adc_q      (adc_q),
        .sample     (sample_released)
    );

    tdmr_adc_fifo released (
        .adc_clk     (adc_clk),
        .adc_rst_n   (adc_domain_rst_n),
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (1'b0),
        .write_data  (sample_released),
        .read_valid  (valid_released),
        .read_data   (data_released),
        .adc_in_reset(in_reset_released)
    );

    // Mutant count and FIFO
    logic        count_rst_n_mutant;
    logic [22:0] sample_mutant;
    logic        valid_mutant;
    logic [19:0] data_mutant;
    logic        in_reset_mutant;

    tdmr_reset_sync_mutant u_count_reset_mutant (
        .clk      (adc_clk),
        .rst_n_in (rst_n),
        .test_mode(1'b0),
        .rst_n_out(count_rst_n_mutant)
    );

    adc_register_cut register_mutant (
        .adc_clk    (adc_clk),
        .adc_rst_n  (adc_domain_rst_n),
        .count_rst_n(count_rst_n_mutant),
        .adc_i      (adc_i),
        .adc_q      (adc_q),
        .sample     (sample_mutant)
    );

    tdmr_adc_fifo mutant (
        .adc_clk     (adc_clk),
        .adc_rst_n   (adc_domain_rst_n),
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (1'b0),
        .write_data  (sample_mutant),
        .read_valid  (valid_mutant),
        .read_data   (data_mutant),
        .adc_in_reset(in_reset_mutant)
    );

    // Pins one solver step back
    logic started;
    logic first;
    logic adc_clk_before;
    logic clk_before;
    logic rst_n_before;
    logic adc_rst_n_before;

    global_register u_started (.d(1'b1), .q(started));
    global_register u_adc_clk_before (.d(adc_clk), .q(adc_clk_before));
    global_register u_clk_before (.d(clk), .q(clk_before));
    global_register u_rst_n_before (.d(rst_n), .q(rst_n_before));
    global_register u_adc_rst_n_before (.d(adc_rst_n), .q(adc_rst_n_before));

    assign first = !started;

    // Reset lengths
    // Both clocks are free inputs, so either may rise in any solver step, both
    // in one step, or neither for any number of steps, and the reset pins may
    // change in any step. The only timing kept from the specification is that
    // each reset pin stays low over two rising edges of the clock that it
    // reaches through a synchronizer (rst_n of adc_clk, adc_rst_n of clk),
    // which its minimum length of four adc_clk periods gives. An edge counts
    // only with the pin low in the step before it as well.
    logic       adc_edge;
    logic       core_edge;
    logic [1:0] core_reset_edges;
    logic [1:0] adc_reset_edges;
    logic [1:0] core_reset_edges_next;
    logic [1:0] adc_reset_edges_next;

    assign adc_edge = !first && adc_clk && !adc_clk_before;
    assign core_edge = !first && clk && !clk_before;

    global_register u_core_reset_edges_0 (.d(core_reset_edges_next[0]), .q(core_reset_edges[0]));
    global_register u_core_reset_edges_1 (.d(core_reset_edges_next[1]), .q(core_reset_edges[1]));
    global_register u_adc_reset_edges_0 (.d(adc_reset_edges_next[0]), .q(adc_reset_edges[0]));
    global_register u_adc_reset_edges_1 (.d(adc_reset_edges_next[1]), .q(adc_reset_edges[1]));

    always_comb begin
        core_reset_edges_next = core_reset_edges;
        if (rst_n) begin
            core_reset_edges_next = 2'd0;
        end else if (!rst_n_before && adc_edge && core_reset_edges != 2'd2) begin
            core_reset_edges_next = core_reset_edges + 2'd1;
        end
        adc_reset_edges_next = adc_reset_edges;
        if (adc_rst_n) begin
            adc_reset_edges_next = 2'd0;
        end else if (!adc_rst_n_before && core_edge && adc_reset_edges != 2'd2) begin
            adc_reset_edges_next = adc_reset_edges + 2'd1;
        end
    end

    // Settled words
    // Once the released count has stepped since its reset, both counts step
    // together and keep one offset. A word taken from a settled count carries
    // that offset, and an entry or the read half's word marked settled holds
    // such a word. The marks clear with the count's reset.
    logic       count_settled;
    logic       sample_rst_n;
    logic       sample_settled;
    logic [7:0] entry_settled;
    logic       word_settled;

    always_ff @(posedge adc_clk or negedge count_rst_n_released) begin
        if (!count_rst_n_released) begin
            count_settled <= 1'b0;
        end else begin
            count_settled <= 1'b1;
        end
    end

    assign sample_rst_n = count_rst_n_released & adc_domain_rst_n;

    always_ff @(posedge adc_clk or negedge sample_rst_n) begin
        if (!sample_rst_n) begin
            sample_settled <= 1'b0;
        end else begin
            sample_settled <= count_settled;
        end
    end

    always_ff @(posedge adc_clk or negedge count_rst_n_released) begin
        if (!count_rst_n_released) begin
            entry_settled <= '0;
        end else if (released.write_enable) begin
            entry_settled[released.write_binary[2:0]] <= sample_settled;
        end
    end

    always_ff @(posedge clk or negedge count_rst_n_released) begin
        if (!count_rst_n_released) begin
            word_settled <= 1'b0;
        end else if (released.read_enable) begin
            word_settled <= entry_settled[released.read_binary[2:0]];
        end
    end

    // Offsets of the mutant's counts
    logic [2:0] offset;
    logic [2:0] sample_offset;
    logic [2:0] word_offset;
    logic [2:0] expected_offset;
    logic [7:0] entry_offset_held;

    assign offset = register_mutant.sample_count - register_released.sample_count;
    assign sample_offset = sample_mutant[22:20] - sample_released[22:20];
    assign word_offset = mutant.word[22:20] - released.word[22:20];
    assign expected_offset = mutant.expected_count - released.expected_count;

    always_comb begin
        for (int entry = 0; entry < 8; entry++) begin
            entry_offset_held[entry] = !entry_settled[entry]
                || 3'(mutant.memory[entry][22:20] - released.memory[entry][22:20]) == offset;
        end
    end

    // Everything but the counts
    logic same_state;

    always_comb begin
        same_state = mutant.u_core_ready_sync.stage[0] == released.u_core_ready_sync.stage[0]
            && mutant.u_core_ready_sync.stage[1] == released.u_core_ready_sync.stage[1]
            && mutant.u_adc_ready_sync.stage[0] == released.u_adc_ready_sync.stage[0]
            && mutant.u_adc_ready_sync.stage[1] == released.u_adc_ready_sync.stage[1]
            && mutant.u_read_ready_sync.stage[0] == released.u_read_ready_sync.stage[0]
            && mutant.u_read_ready_sync.stage[1] == released.u_read_ready_sync.stage[1]
            && mutant.u_read_pointer_sync.stage[0] == released.u_read_pointer_sync.stage[0]
            && mutant.u_read_pointer_sync.stage[1] == released.u_read_pointer_sync.stage[1]
            && mutant.u_read_pointer_sync.stage[2] == released.u_read_pointer_sync.stage[2]
            && mutant.u_write_pointer_sync.stage[0] == released.u_write_pointer_sync.stage[0]
            && mutant.u_write_pointer_sync.stage[1] == released.u_write_pointer_sync.stage[1]
            && mutant.u_write_pointer_sync.stage[2] == released.u_write_pointer_sync.stage[2]
            && mutant.write_binary == released.write_binary
            && mutant.write_gray == released.write_gray
            && mutant.read_ready == released.read_ready
            && mutant.read_binary == released.read_binary
            && mutant.read_gray == released.read_gray
            && mutant.spacing == released.spacing
            && mutant.waiting == released.waiting
            && mutant.read_valid == released.read_valid
            && mutant.counting == released.counting
            && mutant.word[19:0] == released.word[19:0]
            && mutant.read_data == released.read_data
            && sample_mutant[19:0] == sample_released[19:0];
        for (int entry = 0; entry < 8; entry++) begin
            same_state &= mutant.memory[entry][19:0] == released.memory[entry][19:0];
        end
    end

    // FIFO pointers, which the copies share
    function automatic logic [3:0] binary(input logic [3:0] code);
        return {code[3], ^code[3:2], ^code[3:1], ^code[3:0]};
    endfunction

    function automatic logic [3:0] gray(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic window_settled(input logic [7:0] marks, input logic [3:0] start, input logic [3:0] length);
        logic settled;
        settled = 1'b1;
        for (int index = 0; index < 8; index++) begin
            if (4'(index) < length) begin
                settled &= marks[3'(start + 4'(index))];
            end
        end
        return settled;
    endfunction

    logic [3:0] write_seen [3];
    logic [3:0] read_seen [3];
    logic [3:0] write_ahead [3];
    logic [3:0] read_behind [3];
    logic [3:0] fill;
    logic       core_ready_0;
    logic       core_ready_1;
    logic       adc_ready_0;
    logic       adc_ready_1;
    logic       read_running;
    logic       write_running;

    always_comb begin
        for (int index = 0; index < 3; index++) begin
            write_seen[index] = binary(released.u_write_pointer_sync.stage[index]);
            read_seen[index] = binary(released.u_read_pointer_sync.stage[index]);
            write_ahead[index] = write_seen[index] - released.read_binary;
            read_behind[index] = released.read_binary - read_seen[index];
        end
    end

    assign fill = released.write_binary - released.read_binary;
    assign core_ready_0 = released.u_core_ready_sync.stage[0];
    assign core_ready_1 = released.u_core_ready_sync.stage[1];
    assign adc_ready_0 = released.u_adc_ready_sync.stage[0];
    assign adc_ready_1 = released.u_adc_ready_sync.stage[1];
    assign read_running = released.read_rst_n;
    assign write_running = released.write_rst_n;

    // Invariants
    // The read half takes only settled entries. Until rst_n first rises the
    // write half may hold any state from power-on, so the claims on the
    // halves hold only while rst_n is high.
    always @(*) begin
`ifdef INDUCTION
        // Synchronizers and edge counts
        // The ADC reset synchronizer may power up half set and clear its
        // output at the first adc_clk edge, inside the core reset.
        assert (!rst_n_before || core_reset_edges == 2'd0);
        assert (!adc_rst_n_before || adc_reset_edges == 2'd0);
        assert (core_reset_edges != 2'd3 && adc_reset_edges != 2'd3);
        assert (!u_core_reset.stage[1] || u_core_reset.stage[0]);
        assert (!u_count_reset_released.stage[1] || u_count_reset_released.stage[0]);
        assert (!u_adc_reset.stage[1] || u_adc_reset.stage[0] || (!rst_n && core_reset_edges_next == 2'd0));

        // Core reset in the ADC half
        if (!rst_n) begin
            assert (core_reset_edges_next == 2'd0 || !core_ready_0);
            assert (core_reset_edges_next != 2'd2 || !core_ready_1);
        end else begin
            assert (!core_ready_1 || core_ready_0);
            assert (core_rst_n || !core_ready_0);
            assert (!core_ready_0 || u_count_reset_released.stage[0]);
            assert (!core_ready_1 || u_count_reset_released.stage[1]);
        end

        // ADC reset in the core half
        if (!adc_rst_n) begin
            assert (adc_reset_edges_next == 2'd0 || !adc_ready_0);
            assert (adc_reset_edges_next != 2'd2 || !adc_ready_1);
        end else if (!adc_domain_rst_n) begin
            assert (!adc_ready_0 && !adc_ready_1);
        end
        assert (!adc_domain_rst_n || !adc_ready_1 || adc_ready_0);

        if (rst_n) begin
            assert (released.write_gray == gray(released.write_binary));
            assert (released.read_gray == gray(released.read_binary));

            // Writes from a settled count
            assert (!released.u_read_ready_sync.stage[0] || count_settled);
            assert (!released.u_read_ready_sync.stage[1] || sample_settled);

            // Write half out of reset first
            if (write_running && !read_running) begin
                assert (released.write_binary == 4'd0);
                assert (!released.u_read_ready_sync.stage[0] && !released.u_read_ready_sync.stage[1]);
                assert (read_seen[0] == 4'd0 && read_seen[1] == 4'd0 && read_seen[2] == 4'd0);
            end

            // Read half out of reset first
            if (read_running && !write_running && adc_domain_rst_n) begin
                assert (released.read_binary == 4'd0 && !released.waiting);
                assert (write_seen[0] == 4'd0 && write_seen[1] == 4'd0 && write_seen[2] == 4'd0);
            end

            // Both halves running
            if (read_running && write_running) begin
                assert (write_ahead[2] <= write_ahead[1] && write_ahead[1] <= write_ahead[0]
                    && write_ahead[0] <= fill && fill <= 4'd8);
                assert (read_behind[0] <= read_behind[1] && read_behind[1] <= read_behind[2]
                    && 5'(read_behind[2]) + 5'(fill) <= 5'd8);
                assert (window_settled(entry_settled, released.read_binary, fill));
            end

            // Read half running on into an ADC reset. The first write pointer
            // stage may hold the cleared pointer once the clk edge that takes
            // it has also cleared adc_ready_0.
            if (read_running && !adc_domain_rst_n) begin
                assert (write_ahead[2] <= write_ahead[1] && write_ahead[1] <= 4'd8);
                assert (window_settled(entry_settled, released.read_binary, write_ahead[1]));
                if (adc_ready_0) begin
                    assert (write_ahead[1] <= write_ahead[0] && write_ahead[0] <= 4'd8);
                    assert (window_settled(entry_settled, released.read_binary, write_ahead[0]));
                end
            end
        end

        // Counts
        assert (!released.read_enable || entry_settled[released.read_binary[2:0]]);
        assert (count_settled || !(sample_settled || |entry_settled || word_settled || released.counting));
        assert (!sample_settled || sample_offset == offset);
        assert (&entry_offset_held);
        assert (!word_settled || word_offset == offset);
        assert (!released.waiting || word_settled);
        assert (!released.read_valid || word_settled);
        assert (!released.counting || expected_offset == offset);
        assert (same_state);
`endif
    end

    // Start in a core reset, alike but for the counts
    always @(*) begin
        if (first) begin
            assume (!rst_n);
            assume (core_reset_edges == 2'd0 && adc_reset_edges == 2'd0);
            assume (same_state);
        end else begin
            if (!rst_n_before && rst_n) begin
                assume (core_reset_edges == 2'd2);
            end
            if (!adc_rst_n_before && adc_rst_n) begin
                assume (adc_reset_edges == 2'd2);
            end
        end
        assert (valid_mutant == valid_released);
        assert (in_reset_mutant == in_reset_released);
        assert (data_mutant == data_released);
    end

endmodule
