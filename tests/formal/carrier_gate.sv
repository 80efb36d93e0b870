// Proof harness: the carrier loop against one whose sine table gate is held open
module carrier_gate (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        symbol_valid,
    input  logic [9:0]  symbol_i,
    input  logic [9:0]  symbol_q,
    input  logic [4:0]  carrier_kp,
    input  logic [4:0]  carrier_ki,
    input  logic [4:0]  track_kp,
    input  logic [4:0]  track_ki,
    input  logic [5:0]  lock_on,
    input  logic [5:0]  lock_off,
    input  logic [3:0]  lock_window,
    input  logic        loop_closed,
    input  logic        seed,
    input  logic [19:0] seed_frequency
);

    logic        valid_released;
    logic        valid_mutant;
    logic [9:0]  i_released;
    logic [9:0]  i_mutant;
    logic [9:0]  q_released;
    logic [9:0]  q_mutant;
    logic [19:0] frequency_released;
    logic [19:0] frequency_mutant;
    logic        locked_released;
    logic        locked_mutant;
    logic        event_released;
    logic        event_mutant;

    tdmr_carrier released (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .symbol_valid     (symbol_valid),
        .symbol_i         (symbol_i),
        .symbol_q         (symbol_q),
        .carrier_kp       (carrier_kp),
        .carrier_ki       (carrier_ki),
        .track_kp         (track_kp),
        .track_ki         (track_ki),
        .lock_on          (lock_on),
        .lock_off         (lock_off),
        .lock_window      (lock_window),
        .loop_closed      (loop_closed),
        .seed             (seed),
        .seed_frequency   (seed_frequency),
        .carrier_valid    (valid_released),
        .carrier_i        (i_released),
        .carrier_q        (q_released),
        .carrier_frequency(frequency_released),
        .locked           (locked_released),
        .lock_event       (event_released)
    );

    tdmr_carrier_mutant mutant (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .symbol_valid     (symbol_valid),
        .symbol_i         (symbol_i),
        .symbol_q         (symbol_q),
        .carrier_kp       (carrier_kp),
        .carrier_ki       (carrier_ki),
        .track_kp         (track_kp),
        .track_ki         (track_ki),
        .lock_on          (lock_on),
        .lock_off         (lock_off),
        .lock_window      (lock_window),
        .loop_closed      (loop_closed),
        .seed             (seed),
        .seed_frequency   (seed_frequency),
        .carrier_valid    (valid_mutant),
        .carrier_i        (i_mutant),
        .carrier_q        (q_mutant),
        .carrier_frequency(frequency_mutant),
        .locked           (locked_mutant),
        .lock_event       (event_mutant)
    );

    // scan_en is held low. With it high the NCO steps on every edge, so a
    // table behind its gate can be left on an old phase.

    // Loop state at the last two edges
    logic first = 1'b1;
    logic closed_last = 1'b0;
    logic closed_before = 1'b0;
    logic opened_once;

    always_ff @(posedge clk) begin
        first <= 1'b0;
        closed_last <= loop_closed;
        closed_before <= closed_last;
    end

    assign opened_once = closed_before && !closed_last;

    // The search keeps the loop open for two cycles or more, which its own
    // task proves. A loop opened for one cycle leaves the original's table on
    // the phase before the clear and the open table on phase 0, and the
    // phasor takes either when the loop opens again (task free_loop).
`ifndef FREE_LOOP
    always @(*) begin
        if (!first && opened_once) begin
            assume (!loop_closed);
        end
    end
`endif

    // Bounded tasks: one run, forced so that a wrong table shows within a
    // few cycles; a free search stalled for minutes on the multipliers in
    // the loop's cone. Reset in cycle 0, then a seed of a quarter turn and a
    // zero symbol in cycle 1, whose valid3 steps the phase in cycle 4 and
    // whose valid5 loads the phasor in cycle 6. The loop stays closed, or
    // with the assumption on loop_closed dropped it opens in cycle 5 only,
    // and again from cycle 7.
`ifdef WITNESS
    logic [4:0] cycle = '0;

    always_ff @(posedge clk) begin
        if (cycle != '1) begin
            cycle <= cycle + 5'd1;
        end
    end

    always @(*) begin
        assume (rst_n == (cycle != '0));
        assume (seed == (cycle == 5'd1));
        assume (seed_frequency == 20'h40000);
        assume (symbol_valid == (cycle == 5'd1));
        assume (symbol_i == '0 && symbol_q == '0);
`ifdef FREE_LOOP
        assume (loop_closed == !(cycle == 5'd5 || cycle >= 5'd7));
`else
        assume (loop_closed);
`endif
    end
`endif

    // Value that the table register takes at the next edge
    function automatic logic [19:0] table_next(input logic cos_negative, input logic [9:0] cos_magnitude,
                                               input logic sin_negative, input logic [9:0] sin_magnitude);
        logic [9:0] table_cos;
        logic [9:0] table_sin;
        table_cos = cos_negative ? 10'(-cos_magnitude) : cos_magnitude;
        table_sin = sin_negative ? 10'(-sin_magnitude) : sin_magnitude;
        return {table_cos, table_sin};
    endfunction

    // Relation between the two loops
    logic same_state;
    logic same_gates;
    logic same_table;
    logic same_phasor;
    logic table_current;

    assign same_state = released.valid1 == mutant.valid1
        && released.valid2 == mutant.valid2
        && released.valid3 == mutant.valid3
        && released.valid4 == mutant.valid4
        && released.valid5 == mutant.valid5
        && released.derotated_i == mutant.derotated_i
        && released.derotated_q == mutant.derotated_q
        && released.error == mutant.error
        && released.error_bound == mutant.error_bound
        && released.hit == mutant.hit
        && released.gain_kp == mutant.gain_kp
        && released.gain_ki == mutant.gain_ki
        && released.integral == mutant.integral
        && released.frequency == mutant.frequency
        && released.phase == mutant.phase
        && released.window_count == mutant.window_count
        && released.hit_count == mutant.hit_count
        && released.locked == mutant.locked
        && released.lock_event == mutant.lock_event;
    assign same_gates = released.u_derotator_gate.u_cell.enable_latch == mutant.u_derotator_gate.u_cell.enable_latch
        && released.u_error_gate.u_cell.enable_latch == mutant.u_error_gate.u_cell.enable_latch
        && released.u_filter_gate.u_cell.enable_latch == mutant.u_filter_gate.u_cell.enable_latch
        && released.u_nco_gate.u_cell.enable_latch == mutant.u_nco_gate.u_cell.enable_latch
        && released.u_phasor_gate.u_cell.enable_latch == mutant.u_phasor_gate.u_cell.enable_latch
        && released.u_window_gate.u_cell.enable_latch == mutant.u_window_gate.u_cell.enable_latch;
    assign same_table = released.table_cos == mutant.table_cos && released.table_sin == mutant.table_sin;
    assign same_phasor = released.phasor_cos == mutant.phasor_cos && released.phasor_sin == mutant.phasor_sin;

    // The original's table is on the current phase, except while stage 4
    // holds a new phase or just after the loop opens, when the table has the
    // phase before the clear.
    assign table_current = {released.table_cos, released.table_sin}
        == table_next(released.cos_negative, released.cos_magnitude, released.sin_negative, released.sin_magnitude);

    // Both start in reset with their other registers equal. The mutant's
    // derotator takes the original's products (see the .sby file), so a
    // difference between the phasors is where an output difference would
    // begin, and every task checks it.
    always @(*) begin
        if (first) begin
            assume (!rst_n);
            assume (same_state && same_gates && same_table && same_phasor);
        end else begin
`ifdef INDUCTION
            assert (same_state);
            assert (same_gates);
            assert (same_table);
            assert (!rst_n || table_current || released.valid4 || opened_once);
            assert (closed_last || released.phase == '0);
`endif
            assert (same_phasor);
            assert (valid_mutant == valid_released);
            assert (i_mutant == i_released);
            assert (q_mutant == q_released);
            assert (frequency_mutant == frequency_released);
            assert (locked_mutant == locked_released);
            assert (event_mutant == event_released);
        end
    end

endmodule
