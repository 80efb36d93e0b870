// Unit testbench of the back end: soft-symbol buffer, demux and deinterleaver
`timescale 1ns/1ps

module backend_tb;

    localparam real PERIOD = 9.708;
    localparam int WATCHDOG_CYCLES = 4_000_000;

    typedef struct {
        int slot_length;
        int preamble_length;
        int rows;
        int columns;
        int quant_shift;
        int number [8];
        bit enable [8];
        int ambiguity;
    } settings_t;

    typedef struct {
        int ready_at;
        logic [31:0] word;
    } flight_t;

    // Clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #(PERIOD / 2.0) clk = !clk;

    // Stimulus
    logic        enable = 1'b0;
    logic        carrier_valid = 1'b0;
    logic [9:0]  carrier_i = 10'd0;
    logic [9:0]  carrier_q = 10'd0;
    logic        candidate = 1'b0;
    logic        confirm = 1'b0;
    logic        sync_lost = 1'b0;
    logic [1:0]  ambiguity = 2'd0;
    logic        out_ready = 1'b1;

    // Register file stand-in
    settings_t   live;
    settings_t   active;
    bit          commit_pending = 1'b0;
    bit          in_sync = 1'b0;
    logic [11:0] slot_length;
    logic [6:0]  preamble_length;
    logic [9:0]  rows;
    logic [9:0]  columns;
    logic [3:0]  quant_shift;
    logic [55:0] channel_number;
    logic [7:0]  channel_enable;

    always_comb begin
        slot_length = 12'(active.slot_length);
        preamble_length = 7'(active.preamble_length);
        rows = 10'(active.rows);
        columns = 10'(active.columns);
        quant_shift = 4'(active.quant_shift);
        for (int k = 0; k < 8; k++) begin
            channel_number[7*k +: 7] = 7'(active.number[k]);
            channel_enable[k] = active.enable[k];
        end
    end

    // Wires between the units
    logic        read_grant;
    logic [7:0]  symbol_i;
    logic [7:0]  symbol_q;
    logic        frame_start;
    logic        write_valid;
    logic [11:0] write_address;
    logic [29:0] write_data;
    logic        frame_done;
    logic [9:0]  frame_rows;
    logic [9:0]  frame_columns;
    logic [7:0]  frame_entries;
    logic [83:0] frame_bases;
    logic        out_valid;
    logic [31:0] out_data;
    logic        draining;
    logic        overrun_event;
    logic        frame_drained_event;

    tdmr_back_end u_back_end (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .enable             (enable),
        .carrier_valid      (carrier_valid),
        .carrier_i          (carrier_i),
        .carrier_q          (carrier_q),
        .candidate          (candidate),
        .confirm            (confirm),
        .in_sync            (in_sync),
        .sync_lost          (sync_lost),
        .ambiguity          (ambiguity),
        .slot_length        (slot_length),
        .preamble_length    (preamble_length),
        .rows               (rows),
        .columns            (columns),
        .quant_shift        (quant_shift),
        .channel_number     (channel_number),
        .channel_enable     (channel_enable),
        .out_ready          (out_ready),
        .out_valid          (out_valid),
        .out_data           (out_data),
        .frame_start        (frame_start),
        .draining           (draining),
        .overrun_event      (overrun_event),
        .frame_drained_event(frame_drained_event)
    );

    assign read_grant = u_back_end.read_grant;
    assign symbol_i = u_back_end.symbol_i;
    assign symbol_q = u_back_end.symbol_q;
    assign write_valid = u_back_end.write_valid;
    assign write_address = u_back_end.write_address;
    assign write_data = u_back_end.write_data;
    assign frame_done = u_back_end.frame_done;
    assign frame_rows = u_back_end.frame_rows;
    assign frame_columns = u_back_end.frame_columns;
    assign frame_entries = u_back_end.frame_entries;
    assign frame_bases = u_back_end.frame_bases;

    // Bench state
    int          errors = 0;
    int          cycle = 0;
    int          stream_i [$];
    int          stream_q [$];
    bit          recording = 1'b0;
    int          gap_min = 5;
    int          gap_max = 9;
    int          ready_percent = 100;
    bit          ready_hold_low = 1'b0;

    settings_t   frame_settings [$];
    int          intended_ambiguity [$];
    int          frame_first [$];
    int          frames_started = 0;
    int          frames_done = 0;
    int          frames_handed = 0;
    int          frames_dropped = 0;
    int          frames_drained = 0;
    int          overruns = 0;
    int          words_out = 0;
    logic [31:0] expected [$];

    int          span_start = 0;
    int          span_words = 0;
    int          span_longest = 0;
    bit          span_stalled = 1'b0;

    int          arrivals = 0;
    int          grants = 0;
    int          granted [2] = '{-1, -1};
    int          backlog_max = 0;

    // Original banking: one 2048x64 array per frame buffer
    logic [63:0] model_memory [2][2048];
    bit          model_writer = 1'b0;
    bit          model_active = 1'b0;
    int          model_start = 0;
    int          model_outstanding = 0;
    logic [12:0] model_list [$];
    logic [1:0]  model_flags [$];
    flight_t     model_flight [$];
    logic [31:0] model_queue [$];
    bit          model_drained = 1'b0;
    bit          expect_overrun = 1'b0;
    bit          frame_start_seen = 1'b0;

    // Golden soft bits
    function automatic int soft_bit(int rail, int shift);
        int scaled;
        scaled = rail >>> shift;
        if (scaled > 3) begin
            scaled = 3;
        end
        if (scaled < -4) begin
            scaled = -4;
        end
        return 3 - scaled;
    endfunction

    function automatic logic [29:0] golden_word(settings_t s, int first, int slot, int word);
        logic [29:0] bits;
        int index;
        int i8;
        int q8;
        int rail_i;
        int rail_q;
        bits = '0;
        for (int t = 0; t < 5; t++) begin
            index = first + slot * s.slot_length + 5 * word + t;
            i8 = stream_i[index] >>> 2;
            q8 = stream_q[index] >>> 2;
            case (s.ambiguity)
                0: begin
                    rail_i = i8;
                    rail_q = q8;
                end
                1: begin
                    rail_i = q8;
                    rail_q = -i8;
                end
                2: begin
                    rail_i = -i8;
                    rail_q = -q8;
                end
                default: begin
                    rail_i = -q8;
                    rail_q = i8;
                end
            endcase
            bits[6*t +: 3] = 3'(soft_bit(rail_i, s.quant_shift));
            bits[6*t+3 +: 3] = 3'(soft_bit(rail_q, s.quant_shift));
        end
        return bits;
    endfunction

    function automatic logic [7:0] golden_taken(settings_t s);
        logic [7:0] taken;
        taken = '0;
        for (int k = 0; k < 8; k++) begin
            taken[k] = s.enable[k] && s.number[k] < 96;
            for (int j = 0; j < k; j++) begin
                if (s.enable[j] && s.number[j] == s.number[k]) begin
                    taken[k] = 1'b0;
                end
            end
        end
        return taken;
    endfunction

    task automatic expect_frame(settings_t s, int first);
        logic [7:0] taken;
        int last;
        taken = golden_taken(s);
        last = -1;
        for (int k = 0; k < 8; k++) begin
            if (taken[k]) begin
                last = k;
            end
        end
        for (int k = 0; k < 8; k++) begin
            if (taken[k]) begin
                for (int c = 0; c < s.columns; c++) begin
                    for (int r = 0; r < s.rows; r++) begin
                        expected.push_back({k == last && r == s.rows - 1 && c == s.columns - 1,
                                            r == 0 && c == 0,
                                            golden_word(s, first, s.number[k], r * s.columns + c)});
                    end
                end
            end
        end
    endtask

    // Frame bookkeeping, golden output and the register file's commit
    always @(posedge clk) begin
        if (rst_n) begin
            cycle <= cycle + 1;

            if (frame_start_seen) begin
                settings_t s;
                s = active;
                s.ambiguity = int'(ambiguity);
                frame_settings.push_back(s);
                if (frames_started < intended_ambiguity.size() && s.ambiguity != intended_ambiguity[frames_started]) begin
                    $display("BENCH FAIL frame %0d took q = %0d, not %0d", frames_started, s.ambiguity, intended_ambiguity[frames_started]);
                    errors++;
                end
                if (frames_started == 0) begin
                    frame_first.push_back(0);
                end else begin
                    frame_first.push_back(frame_first[frames_started-1]
                                          + 96 * frame_settings[frames_started-1].slot_length
                                          + frame_settings[frames_started-1].preamble_length);
                end
                frames_started++;
            end
            frame_start_seen <= frame_start;

            if (frame_start && commit_pending) begin
                active <= live;
                commit_pending <= 1'b0;
            end

            // Every symbol read from the buffer, two cycles after its grant
            if (granted[1] >= 0 && (symbol_i !== 8'(stream_i[granted[1]] >>> 2)
                                    || symbol_q !== 8'(stream_q[granted[1]] >>> 2))) begin
                $display("BENCH FAIL buffer entry %0d read as %h %h at cycle %0d", granted[1], symbol_i, symbol_q, cycle);
                errors++;
            end
            granted[1] = granted[0];
            granted[0] = read_grant ? grants : -1;
            if (read_grant) begin
                grants++;
            end

            if (frame_done) begin
                settings_t s;
                logic [7:0] taken;
                s = frame_settings[frames_done];
                taken = golden_taken(s);
                if (frame_entries !== taken) begin
                    $display("BENCH FAIL frame %0d entries %b, expected %b", frames_done, frame_entries, taken);
                    errors++;
                end
                for (int k = 1; k < 8; k++) begin
                    if (frame_bases[12*(k-1) +: 12] !== 12'(k * (s.slot_length / 5))) begin
                        $display("BENCH FAIL frame %0d base %0d is %0d", frames_done, k, frame_bases[12*(k-1) +: 12]);
                        errors++;
                    end
                end
                if (!draining) begin
                    expect_frame(s, frame_first[frames_done]);
                    frames_handed++;
                end else begin
                    frames_dropped++;
                end
                frames_done++;
            end

            if (out_valid && out_ready) begin
                words_out++;
                if (expected.size() == 0) begin
                    $display("BENCH FAIL unexpected word %h at cycle %0d", out_data, cycle);
                    errors++;
                end else begin
                    if (out_data !== expected[0]) begin
                        $display("BENCH FAIL word %0d is %h, expected %h at cycle %0d", words_out, out_data, expected[0], cycle);
                        errors++;
                    end
                    void'(expected.pop_front());
                end
                // With out_ready high from the first word on, a frame leaves at a word a cycle
                if (span_words == 0) begin
                    span_start = cycle;
                    span_stalled = 1'b0;
                end
                span_words++;
                if (out_data[31]) begin
                    if (!span_stalled && cycle - span_start != span_words - 1) begin
                        $display("BENCH FAIL %0d words took %0d cycles", span_words, cycle - span_start + 1);
                        errors++;
                    end
                    if (!span_stalled && span_words > span_longest) begin
                        span_longest = span_words;
                    end
                    span_words = 0;
                end
            end
            if (span_words > 0 && !out_ready) begin
                span_stalled = 1'b1;
            end

            if (overrun_event) begin
                overruns++;
            end
            if (frame_drained_event) begin
                frames_drained++;
            end
        end
    end

    // Cycle model of the drain with the original banking and the same credit rule
    always @(posedge clk) begin
        if (rst_n) begin
            bit transfer;
            bit was_active;
            was_active = model_active;
            transfer = model_queue.size() > 0 && out_ready;

            if (expect_overrun != overrun_event) begin
                $display("BENCH FAIL overrun_event %b, expected %b at cycle %0d", overrun_event, expect_overrun, cycle);
                errors++;
            end
            if (model_drained != frame_drained_event) begin
                $display("BENCH FAIL frame_drained_event %b, expected %b at cycle %0d", frame_drained_event, model_drained, cycle);
                errors++;
            end

            if (write_valid) begin
                if (write_address[0]) begin
                    model_memory[model_writer][write_address[11:1]][63:32] = {2'b00, write_data};
                end else begin
                    model_memory[model_writer][write_address[11:1]][31:0] = {2'b00, write_data};
                end
            end

            model_drained = 1'b0;
            if (model_active && cycle >= model_start + 2 && model_list.size() > 0
                && (model_outstanding < 5 || (model_outstanding == 5 && transfer))) begin
                logic [12:0] item;
                logic [1:0]  flags;
                logic [63:0] line;
                flight_t     flight;
                item = model_list.pop_front();
                flags = model_flags.pop_front();
                line = model_memory[item[12]][item[11:1]];
                flight.ready_at = cycle + 4;
                flight.word = {flags, item[0] ? line[61:32] : line[29:0]};
                model_flight.push_back(flight);
                model_outstanding++;
                if (model_list.size() == 0) begin
                    model_active = 1'b0;
                    model_drained = 1'b1;
                end
            end else if (model_active && cycle >= model_start + 1 && model_list.size() == 0) begin
                model_active = 1'b0;
                model_drained = 1'b1;
            end

            if (transfer) begin
                void'(model_queue.pop_front());
                model_outstanding--;
            end
            while (model_flight.size() > 0 && model_flight[0].ready_at == cycle) begin
                model_queue.push_back(model_flight[0].word);
                void'(model_flight.pop_front());
            end

            expect_overrun = frame_done && was_active;
            if (frame_done && !was_active) begin
                int rows_n;
                int columns_n;
                int last;
                rows_n = int'(frame_rows);
                columns_n = int'(frame_columns);
                last = -1;
                for (int k = 0; k < 8; k++) begin
                    if (frame_entries[k]) begin
                        last = k;
                    end
                end
                for (int k = 0; k < 8; k++) begin
                    if (frame_entries[k]) begin
                        int base;
                        base = (k == 0) ? 0 : int'(frame_bases[12*(k-1) +: 12]);
                        for (int c = 0; c < columns_n; c++) begin
                            for (int r = 0; r < rows_n; r++) begin
                                model_list.push_back({model_writer, 12'(base + r * columns_n + c)});
                                model_flags.push_back({k == last && r == rows_n - 1 && c == columns_n - 1, r == 0 && c == 0});
                            end
                        end
                    end
                end
                model_active = 1'b1;
                model_start = cycle;
                model_writer = !model_writer;
            end
        end
    end

    // Cycle checks after each edge
    logic        last_valid = 1'b0;
    logic        last_ready = 1'b0;
    logic [31:0] last_data = '0;

    always @(negedge clk) begin
        if (rst_n) begin
            if (out_valid !== (model_queue.size() > 0)) begin
                $display("BENCH FAIL out_valid %b, model %0d words at cycle %0d", out_valid, model_queue.size(), cycle);
                errors++;
            end else if (out_valid && out_data !== model_queue[0]) begin
                $display("BENCH FAIL out_data %h, model %h at cycle %0d", out_data, model_queue[0], cycle);
                errors++;
            end
            if (draining !== model_active) begin
                $display("BENCH FAIL draining %b, model %b at cycle %0d", draining, model_active, cycle);
                errors++;
            end
            if (last_valid && !last_ready && (!out_valid || out_data !== last_data)) begin
                $display("BENCH FAIL out_valid or out_data moved without a transfer at cycle %0d", cycle);
                errors++;
            end
            if (in_sync && arrivals - grants > backlog_max) begin
                backlog_max = arrivals - grants;
            end
            last_valid = out_valid;
            last_data = out_data;
            if (ready_hold_low) begin
                out_ready = 1'b0;
            end else begin
                out_ready = ($urandom_range(99) < ready_percent);
            end
            last_ready = out_ready;
        end
    end

    // A read in a port register (cycle 0) reaches the output register in cycle 4
    logic [3:0] port_read_history = '0;
    logic       port_read;

    assign port_read = (u_back_end.u_deinterleaver.port_access[1:0] != 2'b00 && !u_back_end.u_deinterleaver.port_write[0])
                       || (u_back_end.u_deinterleaver.port_access[3:2] != 2'b00 && !u_back_end.u_deinterleaver.port_write[1]);

    always @(posedge clk) begin
        if (rst_n) begin
            if (port_read_history[2] != u_back_end.u_deinterleaver.push) begin
                $display("BENCH FAIL read in cycle 0 %b but push %b at cycle %0d", port_read_history[2], u_back_end.u_deinterleaver.push, cycle);
                errors++;
            end
            port_read_history <= {port_read_history[2:0], port_read};
        end
    end

    always @(posedge clk) begin
        if (cycle > WATCHDOG_CYCLES) begin
            $display("BENCH FAIL watchdog at cycle %0d", cycle);
            $finish;
        end
    end

    // Stimulus tasks
    function automatic int random_rail();
        int pick;
        pick = $urandom_range(15);
        if (pick == 0) begin
            return -512;
        end else if (pick == 1) begin
            return 511;
        end else begin
            return int'($urandom_range(1023)) - 512;
        end
    endfunction

    // A new quadrant, as a flywheel hit gives it, lands one cycle before the symbol
    task automatic send_symbol(int new_ambiguity = -1);
        int i;
        int q;
        i = random_rail();
        q = random_rail();
        repeat ($urandom_range(gap_max, gap_min) - 1) @(negedge clk);
        if (new_ambiguity >= 0) begin
            ambiguity = 2'(new_ambiguity);
        end
        @(negedge clk);
        carrier_valid = 1'b1;
        carrier_i = 10'(i);
        carrier_q = 10'(q);
        if (recording) begin
            stream_i.push_back(i);
            stream_q.push_back(q);
            arrivals++;
        end
        @(negedge clk);
        carrier_valid = 1'b0;
    endtask

    task automatic pulse(ref logic signal);
        @(negedge clk);
        signal = 1'b1;
        @(negedge clk);
        signal = 1'b0;
    endtask

    // A candidate after the peak symbol, the window, then confirm
    task automatic acquire(int window, int replaced);
        repeat (3) send_symbol();
        for (int attempt = 0; attempt <= replaced; attempt++) begin
            recording = 1'b0;
            send_symbol();
            pulse(candidate);
            in_sync = 1'b0;
            stream_i.delete();
            stream_q.delete();
            frame_settings.delete();
            frame_first.delete();
            intended_ambiguity.delete();
            frames_started = 0;
            frames_done = 0;
            arrivals = 0;
            grants = 0;
            recording = 1'b1;
            repeat (window) send_symbol();
        end
        pulse(confirm);
        in_sync = 1'b1;
    endtask

    task automatic lose_sync();
        pulse(sync_lost);
        in_sync = 1'b0;
        recording = 1'b0;
    endtask

    task automatic commit(settings_t s);
        @(negedge clk);
        live = s;
        if (in_sync) begin
            commit_pending = 1'b1;
        end else begin
            active = s;
        end
    endtask

    task automatic send_frames(int count);
        repeat (count) begin
            repeat (96 * live.slot_length + live.preamble_length) send_symbol();
        end
    endtask

    task automatic wait_empty(int limit);
        int waited;
        waited = 0;
        while ((expected.size() > 0 || model_active || model_queue.size() > 0 || model_flight.size() > 0)
               && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        if (waited >= limit) begin
            $display("BENCH FAIL %0d words never came out", expected.size());
            errors++;
        end
    endtask

    task automatic reset_block();
        rst_n = 1'b0;
        enable = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        enable = 1'b1;
    endtask

    function automatic settings_t make_settings(int slot_length, int rows_n, int columns_n, int quant);
        settings_t s;
        s.slot_length = slot_length;
        s.preamble_length = 8;
        s.rows = rows_n;
        s.columns = columns_n;
        s.quant_shift = quant;
        s.ambiguity = 0;
        for (int k = 0; k < 8; k++) begin
            s.number[k] = 11 * k + 3;
            s.enable[k] = 1'b1;
        end
        return s;
    endfunction

    // Scenarios
    task automatic test_basic();
        settings_t s;
        s = make_settings(30, 2, 3, 2);
        s.number[0] = 5;
        s.number[1] = 0;
        s.number[2] = 95;
        s.number[3] = 5;
        s.enable[4] = 1'b0;
        s.number[5] = 100;
        s.number[6] = 50;
        s.number[7] = 94;
        commit(s);
        acquire(40, 0);
        send_frames(3);
        wait_empty(2000);
    endtask

    task automatic test_rotation();
        settings_t s;
        s = make_settings(10, 2, 1, 0);
        ambiguity = 2'd2;
        commit(s);
        acquire(25, 1);
        intended_ambiguity.push_back(2);
        repeat (96 * s.slot_length - 25) send_symbol();
        for (int q = 0; q < 4; q++) begin
            s.quant_shift = (q == 3) ? 7 : 2 * q;
            s.rows = (q % 2 == 1) ? 1 : 2;
            s.columns = 2 / s.rows;
            s.number[q] = 95 - q;
            s.number[q+4] = 2 * q;
            s.enable[7 - q] = 1'b0;
            commit(s);
            repeat (s.preamble_length) send_symbol();
            intended_ambiguity.push_back((q + 1) % 4);
            send_symbol((q + 1) % 4);
            repeat (96 * s.slot_length - 1) send_symbol();
        end
        send_frames(1);
        wait_empty(2000);
        if (frames_started < 5) begin
            $display("BENCH FAIL only %0d frames started", frames_started);
            errors++;
        end
    endtask

    task automatic test_flow();
        settings_t s;
        s = make_settings(160, 4, 8, 3);
        s.number[0] = 0;
        s.number[1] = 1;
        s.number[7] = 95;
        gap_min = 2;
        gap_max = 2;
        commit(s);
        acquire(60, 0);
        for (int frame = 0; frame < 3; frame++) begin
            ready_percent = 25 * frame + 40;
            send_frames(1);
        end
        // Stall the output across a whole frame so the next one overruns
        ready_hold_low = 1'b1;
        send_frames(2);
        ready_hold_low = 1'b0;
        ready_percent = 70;
        send_frames(1);
        wait_empty(20000);
        if (overruns == 0) begin
            $display("BENCH FAIL no overrun seen");
            errors++;
        end
    endtask

    task automatic test_catchup();
        settings_t s;
        s = make_settings(5, 1, 1, 1);
        for (int k = 0; k < 8; k++) begin
            s.number[k] = (k < 4) ? k : 8 * k + 30;
        end
        gap_min = 41;
        gap_max = 60;
        ready_percent = 50;
        commit(s);
        acquire(2032, 0);
        send_frames(8);
        wait_empty(2000);
        if (arrivals - grants > 1) begin
            $display("BENCH FAIL demux %0d symbols behind at the end", arrivals - grants);
            errors++;
        end
        $display("catch-up: largest backlog %0d symbols", backlog_max);
    endtask

    task automatic test_resync();
        settings_t s;
        s = make_settings(10, 1, 2, 2);
        commit(s);
        acquire(30, 0);

        // Frame 0 waits in the drain while sync is lost and the block is disabled
        ready_hold_low = 1'b1;
        send_frames(1);
        repeat (300) send_symbol();
        lose_sync();
        repeat (20) send_symbol();
        enable = 1'b0;
        repeat (50) send_symbol();
        ready_hold_low = 1'b0;
        wait_empty(2000);
        enable = 1'b1;

        // No taken entry, committed at once out of sync
        for (int k = 0; k < 8; k++) begin
            s.enable[k] = 1'b0;
        end
        commit(s);
        acquire(30, 0);
        send_frames(2);
        wait_empty(2000);

        // Entries back at the next frame start
        s = make_settings(10, 2, 1, 3);
        s.number[6] = s.number[2];
        commit(s);
        send_frames(2);
        wait_empty(2000);
    endtask

    task automatic test_large();
        settings_t s;
        s = make_settings(2560, 16, 32, 4);
        s.preamble_length = 96;
        s.number[2] = 0;
        gap_min = 2;
        gap_max = 2;
        commit(s);
        acquire(100, 0);
        send_frames(2);
        wait_empty(10000);
        if (span_longest != 4096) begin
            $display("BENCH FAIL longest unstalled frame %0d words", span_longest);
            errors++;
        end
    endtask

    // The last word written is the first one read, and entries leave in entry order
    task automatic test_edge();
        settings_t s;
        s = make_settings(5, 1, 1, 2);
        for (int k = 0; k < 8; k++) begin
            s.enable[k] = 1'b0;
        end
        s.enable[3] = 1'b1;
        s.number[3] = 95;
        gap_min = 1;
        gap_max = 3;
        commit(s);
        acquire(10, 0);
        send_frames(3);
        s.enable[0] = 1'b1;
        s.number[0] = 95;
        s.enable[7] = 1'b1;
        s.number[7] = 0;
        commit(s);
        send_frames(3);
        wait_empty(2000);
    endtask

    initial begin
        string test;
        if (!$value$plusargs("test=%s", test)) begin
            test = "basic";
        end
        live = make_settings(10, 2, 1, 2);
        active = live;
        reset_block();
        case (test)
            "basic": test_basic();
            "rotation": test_rotation();
            "flow": test_flow();
            "catchup": test_catchup();
            "resync": test_resync();
            "large": test_large();
            "edge": test_edge();
            default: begin
                $display("BENCH FAIL unknown test %s", test);
                errors++;
            end
        endcase
        repeat (20) @(negedge clk);
        $display("%s: %0d frames handed to the drain, %0d dropped, %0d drained, %0d overruns, %0d words, %0d cycles",
                 test, frames_handed, frames_dropped, frames_drained, overruns, words_out, cycle);
        if (frames_drained != frames_handed) begin
            $display("BENCH FAIL %0d frames handed to the drain but %0d drained", frames_handed, frames_drained);
            errors++;
        end
        if (frames_dropped != overruns) begin
            $display("BENCH FAIL %0d frames dropped but %0d overruns", frames_dropped, overruns);
            errors++;
        end
        if (errors == 0 && frames_handed > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
