// One frequency bin of the preamble correlator.
// The bin derotates the carrier output with its own NCO, quantizes each symbol to
// 4-bit rails and keeps the last 96 in four banks by symbol index modulo 4. A bank
// shifts only when a symbol is inserted into it, and in the 24 steps after each
// insert we read one entry of every bank through a one-hot multiplexer and
// correlate it with the preamble symbols from the controller.
module tdmr_correlator_bin #(
    parameter int BIN = 0
) (
    input  logic        clk,
    input  logic        bin_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        running,
    input  logic        searching,
    input  logic        clear_peak,
    input  logic        seed,
    input  logic        derotate,
    input  logic [9:0]  carrier_i,
    input  logic [9:0]  carrier_q,
    input  logic        insert,
    input  logic [1:0]  insert_bank,
    input  logic        rotate,
    input  logic [23:0] read_select,
    input  logic        first_step,
    input  logic        second_step,
    input  logic        finish,
    input  logic        phase_clear,
    input  logic [19:0] base_frequency,
    input  logic [15:0] bin_step,
    input  logic [3:0]  preamble_valid,
    input  logic [7:0]  preamble_sign,
    output logic [11:0] metric,
    output logic [11:0] correlation_re,
    output logic [11:0] correlation_im
);

    // Bin offset
    logic [19:0] offset;

    if (BIN == 0) begin : gen_base
        assign offset = base_frequency;
    end else begin : gen_offset
        logic [19:0] offset_register;

        always_ff @(posedge bin_clk) begin
            offset_register <= base_frequency + 20'(BIN) * {4'd0, bin_step};
        end

        assign offset = offset_register;
    end

    // Clocks and NCO
    // Bin 0 has clock gates of its own, each opened by the loads of the
    // registers behind it. Bins 1 and up run on the correlator's bin gate,
    // apart from their banks.
    logic [19:0] phase;
    logic [9:0]  phase_angle;
    logic        symbol_clock;
    logic        accumulator_clock;

    if (BIN == 0) begin : gen_gates
        logic phase_enable;
        logic symbol_enable;
        logic accumulator_enable;
        logic phase_clock;

        // Phase: clears outside the search and steps on each symbol.
        assign phase_enable = phase_clear || derotate;

        tdmr_clock_gate u_phase_gate (
            .clk        (clk),
            .enable     (phase_enable),
            .test_enable(scan_en),
            .gated_clk  (phase_clock)
        );

        a_phase_gate: assert property (@(posedge clk) disable iff (!rst_n) (phase_clear || derotate) |-> phase_enable)
            else $error("correlator bin 0: phase loads with its gate closed");

        always_ff @(posedge phase_clock or negedge rst_n) begin
            if (!rst_n) begin
                phase <= '0;
            end else if (phase_clear) begin
                phase <= '0;
            end else begin
                phase <= phase + offset;
            end
        end

        // Tracking runs at phase 0 from its first symbol on, whatever phase
        // the search left behind, so every phasor formed outside the search
        // is phase 0's.
        assign phase_angle = searching ? phase[19:10] : 10'd0;

        // Table index, phasor, rails and metric: load once or twice a symbol,
        // and the phasor also on a search start and on the seed.
        assign symbol_enable = derotate || insert || first_step || second_step || finish || clear_peak || seed;

        tdmr_clock_gate u_symbol_gate (
            .clk        (clk),
            .enable     (symbol_enable),
            .test_enable(scan_en),
            .gated_clk  (symbol_clock)
        );

        a_symbol_gate: assert property (@(posedge clk) disable iff (!rst_n)
            (insert || first_step || second_step || clear_peak || seed || derotate || finish) |-> symbol_enable)
            else $error("correlator bin 0: table, phasor, rails or metric load with their gate closed");

        // Accumulators: add in every step.
        assign accumulator_enable = rotate;

        tdmr_clock_gate u_accumulator_gate (
            .clk        (clk),
            .enable     (accumulator_enable),
            .test_enable(scan_en),
            .gated_clk  (accumulator_clock)
        );

        a_accumulator_gate: assert property (@(posedge clk) disable iff (!rst_n) rotate |-> accumulator_enable)
            else $error("correlator bin 0: accumulators load with their gate closed");
    end else begin : gen_free
        assign symbol_clock = bin_clk;
        assign accumulator_clock = bin_clk;
        assign phase_angle = phase[19:10];

        // NCO
        always_ff @(posedge bin_clk or negedge rst_n) begin
            if (!rst_n) begin
                phase <= '0;
            end else if (phase_clear) begin
                phase <= '0;
            end else if (derotate) begin
                phase <= phase + offset;
            end
        end
    end

    // Sine table, sine then cosine after each phase step
    logic [9:0]  angle;
    logic [8:0]  table_index;
    logic        table_negative;
    logic [8:0]  sine_magnitude;
    logic [9:0]  table_magnitude;
    logic signed [9:0] table_value;
    logic signed [9:0] bin_sin;
    logic signed [9:0] bin_cos;
    logic        seed_phasor;

    assign angle = insert ? phase_angle : phase_angle + 10'd256;

    tdmr_sine_table u_table (
        .angle (table_index[7:0]),
        .sine  (sine_magnitude),
        .cosine()
    );

    assign table_magnitude = table_index[8] ? 10'd511 : {1'b0, sine_magnitude};
    assign table_value = table_negative ? -$signed(table_magnitude) : $signed(table_magnitude);

    always_ff @(posedge symbol_clock) begin
        if (insert || first_step) begin
            table_index <= angle[8] ? 9'd256 - 9'(angle[7:0]) : 9'(angle[7:0]);
            table_negative <= angle[9];
        end
    end

    // Phasor
    // The seed sets bin 0 to phase 0 over any step of a symbol in progress,
    // because that symbol's table index may still hold the search's phase.
    assign seed_phasor = BIN == 0 && seed;

    always_ff @(posedge symbol_clock) begin
        if (clear_peak) begin
            bin_sin <= '0;
            bin_cos <= '0;
        end else if (seed_phasor) begin
            bin_sin <= '0;
            bin_cos <= 10'sd511;
        end else begin
            if (first_step) begin
                bin_sin <= table_value;
            end
            if (second_step) begin
                bin_cos <= table_value;
            end
        end
    end

    // Derotator, scaled to the rails
    logic signed [20:0] product_sum_i;
    logic signed [20:0] product_sum_q;
    logic signed [6:0]  rail_i;
    logic signed [6:0]  rail_q;

    assign product_sum_i = $signed(carrier_i) * bin_cos + $signed(carrier_q) * bin_sin;
    assign product_sum_q = $signed(carrier_q) * bin_cos - $signed(carrier_i) * bin_sin;

    always_ff @(posedge symbol_clock) begin
        if (derotate) begin
            rail_i <= product_sum_i[20:14];
            rail_q <= product_sum_q[20:14];
        end
    end

    function automatic logic [3:0] saturate4(input logic signed [6:0] value);
        if (value > 7'sd7) begin
            return 4'h7;
        end else if (value < -7'sd8) begin
            return 4'h8;
        end else begin
            return value[3:0];
        end
    endfunction

    // Delay line in four banks
    // Each bank has a gate of its own on the free clock, opened by an insert
    // into it. A stopped bin inserts nothing.
    logic [7:0] head;
    logic [7:0] read_entry [4];

    assign head = {saturate4(rail_i), saturate4(rail_q)};

    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
        logic [7:0] line [24];
        logic       bank_enable;
        logic       bank_clock;

        assign bank_enable = insert && insert_bank == 2'(bank) && running;

        tdmr_clock_gate u_bank_gate (
            .clk        (clk),
            .enable     (bank_enable),
            .test_enable(scan_en),
            .gated_clk  (bank_clock)
        );

        a_bank_gate: assert property (@(posedge clk) disable iff (!rst_n)
            (insert && insert_bank == 2'(bank) && running) |-> bank_enable)
            else $error("correlator bin %0d: bank %0d shifts with its gate closed", BIN, bank);

        always_ff @(posedge bank_clock) begin
            line[0] <= head;
            for (int entry = 1; entry < 24; entry++) begin
                line[entry] <= line[entry-1];
            end
        end

        // Entry read in this step, one-hot AND-OR
        always_comb begin
            logic [7:0] selected;
            selected = '0;
            for (int entry = 0; entry < 24; entry++) begin
                selected = selected | (line[entry] & {8{read_select[entry]}});
            end
            read_entry[bank] = selected;
        end
    end

    // Preamble terms at the entries read
    logic signed [5:0] term_re [4];
    logic signed [5:0] term_im [4];
    logic signed [7:0] step_re;
    logic signed [7:0] step_im;

    always_comb begin
        step_re = '0;
        step_im = '0;
        for (int bank = 0; bank < 4; bank++) begin
            logic signed [5:0] read_i;
            logic signed [5:0] read_q;
            logic signed [5:0] signed_i;
            logic signed [5:0] signed_q;
            logic signed [5:0] crossed_i;
            logic signed [5:0] crossed_q;

            read_i = preamble_valid[bank] ? 6'($signed(read_entry[bank][7:4])) : 6'sd0;
            read_q = preamble_valid[bank] ? 6'($signed(read_entry[bank][3:0])) : 6'sd0;
            signed_i = preamble_sign[2*bank] ? -read_i : read_i;
            signed_q = preamble_sign[2*bank+1] ? -read_q : read_q;
            crossed_i = preamble_sign[2*bank+1] ? -read_i : read_i;
            crossed_q = preamble_sign[2*bank] ? -read_q : read_q;
            term_re[bank] = signed_i + signed_q;
            term_im[bank] = crossed_q - crossed_i;
            step_re = step_re + 8'(term_re[bank]);
            step_im = step_im + 8'(term_im[bank]);
        end
    end

    // Accumulator and metric
    logic signed [11:0] accumulator_re;
    logic signed [11:0] accumulator_im;
    logic        [11:0] magnitude_re;
    logic        [11:0] magnitude_im;

    always_ff @(posedge accumulator_clock) begin
        if (rotate) begin
            accumulator_re <= (first_step ? 12'sd0 : accumulator_re) + 12'(step_re);
            accumulator_im <= (first_step ? 12'sd0 : accumulator_im) + 12'(step_im);
        end
    end

    assign magnitude_re = accumulator_re[11] ? 12'(-accumulator_re) : 12'(accumulator_re);
    assign magnitude_im = accumulator_im[11] ? 12'(-accumulator_im) : 12'(accumulator_im);

    always_ff @(posedge symbol_clock) begin
        if (finish) begin
            metric <= magnitude_re + magnitude_im;
        end
    end

    assign correlation_re = accumulator_re;
    assign correlation_im = accumulator_im;

endmodule
