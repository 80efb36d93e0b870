// Preamble correlator with CORR_BINS frequency bins side by side.
// A shared controller takes every bin through the same 28-cycle symbol timeline
// (input register, derotation, insertion, 24 correlation steps, metric) and
// supplies the preamble symbols and the delay-line entry for each step. After
// each accepted output we scan the bin metrics one a cycle into the best
// (k, metric) of the search, and bins 1 to CORR_BINS-1 stop on their clock gates
// outside the search.
module tdmr_correlator #(
    parameter int CORR_BINS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         carrier_valid,
    input  logic [9:0]   carrier_i,
    input  logic [9:0]   carrier_q,
    input  logic [6:0]   preamble_length,
    input  logic [191:0] preamble,
    input  logic [15:0]  bin_step,
    input  logic         searching,
    input  logic [19:0]  base_frequency,
    input  logic [2:0]   pass,
    input  logic         accept,
    input  logic         clear_peak,
    input  logic         seed,
    output logic         metric_valid,
    output logic [11:0]  metric,
    output logic [11:0]  correlation_re,
    output logic [11:0]  correlation_im,
    output logic         peak_busy,
    output logic [3:0]   best_k
);

    localparam int INDEX_BITS = $clog2(CORR_BINS);

    // Clock gates
    // Each gate's enable is the OR of every condition under which a register
    // behind it loads, and its assertion holds each of those conditions, as
    // the registers' code states them, to the enable. scan_en opens every
    // gate, so shift clocks every flop.
    logic input_enable;
    logic row_enable;
    logic peak_enable;
    logic input_clock;
    logic row_clock;
    logic peak_clock;

    // Input register, so the bin multipliers get a whole cycle after the fan-out
    logic       derotate;
    logic [9:0] symbol_i;
    logic [9:0] symbol_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            derotate <= 1'b0;
        end else begin
            derotate <= carrier_valid;
        end
    end

    // Input symbol: loads on each carrier output.
    assign input_enable = carrier_valid;

    tdmr_clock_gate u_input_gate (
        .clk        (clk),
        .enable     (input_enable),
        .test_enable(scan_en),
        .gated_clk  (input_clock)
    );

    a_input_gate: assert property (@(posedge clk) disable iff (!rst_n) carrier_valid |-> input_enable)
        else $error("correlator: input symbol loads with its gate closed");

    always_ff @(posedge input_clock) begin
        symbol_i <= carrier_i;
        symbol_q <= carrier_q;
    end

    // Symbol timeline
    logic       insert;
    logic [1:0] insert_bank;
    logic [1:0] next_bank;
    logic       stepping;
    logic [4:0] step;
    logic       finish;
    logic       first_step;
    logic       second_step;

    assign first_step = stepping && step == 5'd0;
    assign second_step = stepping && step == 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            insert <= 1'b0;
            insert_bank <= '0;
            next_bank <= '0;
            stepping <= 1'b0;
            step <= '0;
            finish <= 1'b0;
            metric_valid <= 1'b0;
        end else begin
            insert <= derotate;
            finish <= stepping && step == 5'd23;
            metric_valid <= finish;
            if (derotate) begin
                insert_bank <= next_bank;
                next_bank <= next_bank + 2'd1;
            end
            if (insert) begin
                stepping <= 1'b1;
                step <= '0;
            end else if (stepping) begin
                stepping <= step != 5'd23;
                step <= step + 5'd1;
            end
        end
    end

    // Preamble rows by symbol index modulo 4
    // Bank b holds the symbols whose age is (n - b) mod 4 plus a multiple of 4,
    // so in step t it meets preamble class (b + bank_rotation) mod 4 at row
    // t + row_start. A row outside 0 to 23 lies outside the preamble and adds
    // nothing.
    logic signed [5:0] row_start [4];
    logic signed [5:0] row [4];
    logic [1:0]        bank_rotation;
    logic [1:0]        class_symbol [4];
    logic [3:0]        class_valid;
    logic [3:0]        preamble_valid;
    logic [7:0]        preamble_sign;
    logic [23:0]       read_select;

    always_comb begin
        for (int class_index = 0; class_index < 4; class_index++) begin
            row_start[class_index] = $signed(6'((preamble_length + 7'd3 - 7'(class_index)) >> 2)) - 6'sd24;
            class_valid[class_index] = !row[class_index][5] && row[class_index][4:0] < 5'd24;
            class_symbol[class_index] = class_valid[class_index] ? preamble[8*row[class_index][4:0] + 2*class_index +: 2] : 2'b00;
        end
    end

    // Rows, rotation, preamble symbols and entry select: load on the
    // derotation, the insertion and each step.
    assign row_enable = derotate || insert || stepping;

    tdmr_clock_gate u_row_gate (
        .clk        (clk),
        .enable     (row_enable),
        .test_enable(scan_en),
        .gated_clk  (row_clock)
    );

    a_row_gate: assert property (@(posedge clk) disable iff (!rst_n) (derotate || insert || stepping) |-> row_enable)
        else $error("correlator: rows, preamble symbols or entry select load with their gate closed");

    a_read_select: assert property (@(posedge clk) disable iff (!rst_n) stepping |-> $onehot(read_select))
        else $error("correlator: entry select not one-hot in step %0d", $sampled(step));

    always_ff @(posedge row_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int class_index = 0; class_index < 4; class_index++) begin
                row[class_index] <= '0;
            end
            bank_rotation <= '0;
            preamble_valid <= '0;
            preamble_sign <= '0;
            read_select <= '0;
        end else begin
            if (derotate) begin
                for (int class_index = 0; class_index < 4; class_index++) begin
                    row[class_index] <= row_start[class_index];
                end
                bank_rotation <= 2'(preamble_length - 7'd1) - next_bank;
            end else begin
                for (int class_index = 0; class_index < 4; class_index++) begin
                    row[class_index] <= row[class_index] + 6'sd1;
                end
            end
            if (insert || stepping) begin
                for (int bank = 0; bank < 4; bank++) begin
                    preamble_valid[bank] <= class_valid[2'(bank) + bank_rotation];
                    preamble_sign[2*bank +: 2] <= class_symbol[2'(bank) + bank_rotation];
                end
            end

            // Entry 23 - t for step t, set up a cycle ahead
            if (insert) begin
                read_select <= 24'(1) << 23;
            end else if (stepping) begin
                read_select <= read_select >> 1;
            end
        end
    end

    // Bin clocks
    // We switch the bin clocks only between symbols, because a bin stopped in the
    // middle of a symbol would keep a half-made phasor or sum. The gate also
    // passes the edge on which bins_running sets, an idle cycle in which the
    // phase clears, and the phasor clear after a search start.
    logic bins_running;
    logic bins_running_next;
    logic bins_gate_enable;

    assign bins_running_next = (!carrier_valid && !derotate && !insert && !stepping && !finish) ? searching : bins_running;
    assign bins_gate_enable = bins_running || bins_running_next || clear_peak;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bins_running <= 1'b0;
        end else begin
            bins_running <= bins_running_next;
        end
    end

    // Bins
    logic [11:0] bin_metric [CORR_BINS];
    logic [11:0] bin_re [CORR_BINS];
    logic [11:0] bin_im [CORR_BINS];

    for (genvar b = 0; b < CORR_BINS; b++) begin : gen_bin
        logic bin_clock;
        logic bin_running;

        if (b == 0) begin : gen_free
            assign bin_clock = clk;
            assign bin_running = 1'b1;
        end else begin : gen_gated
            tdmr_clock_gate u_gate (
                .clk        (clk),
                .enable     (bins_gate_enable),
                .test_enable(scan_en),
                .gated_clk  (bin_clock)
            );

            assign bin_running = bins_running;
        end

        tdmr_correlator_bin #(
            .BIN(b)
        ) u_bin (
            .clk           (clk),
            .bin_clk       (bin_clock),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .running       (bin_running),
            .searching     (searching),
            .clear_peak    (clear_peak),
            .seed          (seed),
            .derotate      (derotate),
            .carrier_i     (symbol_i),
            .carrier_q     (symbol_q),
            .insert        (insert),
            .insert_bank   (insert_bank),
            .rotate        (stepping),
            .read_select   (read_select),
            .first_step    (first_step),
            .second_step   (second_step),
            .finish        (finish),
            .phase_clear   (!bins_running),
            .base_frequency(base_frequency),
            .bin_step      (bin_step),
            .preamble_valid(preamble_valid),
            .preamble_sign (preamble_sign),
            .metric        (bin_metric[b]),
            .correlation_re(bin_re[b]),
            .correlation_im(bin_im[b])
        );
    end

    assign metric = bin_metric[0];
    assign correlation_re = bin_re[0];
    assign correlation_im = bin_im[0];

    // Peak search, ties to the lower k
    logic                  scanning;
    logic [INDEX_BITS-1:0] scan_index;
    logic [2:0]            scan_pass;
    logic [11:0]           best_metric;
    logic [11:0]           scan_metric;
    logic [3:0]            scan_k;

    assign scan_metric = bin_metric[scan_index];
    assign scan_k = 4'(32'(scan_pass) * CORR_BINS + 32'(scan_index));
    assign peak_busy = scanning;

    // Peak search: loads on an accepted output, while scanning and on a clear.
    // The enable takes every output rather than the accepted ones only, so that
    // it stays off the comparison behind accept.
    assign peak_enable = metric_valid || scanning || clear_peak;

    tdmr_clock_gate u_peak_gate (
        .clk        (clk),
        .enable     (peak_enable),
        .test_enable(scan_en),
        .gated_clk  (peak_clock)
    );

    a_peak_gate: assert property (@(posedge clk) disable iff (!rst_n) ((metric_valid && accept) || scanning || clear_peak) |-> peak_enable)
        else $error("correlator: peak search loads with its gate closed");

    always_ff @(posedge peak_clock or negedge rst_n) begin
        if (!rst_n) begin
            scanning <= 1'b0;
            scan_index <= '0;
            scan_pass <= '0;
            best_metric <= '0;
            best_k <= 4'd15;
        end else begin
            if (metric_valid && accept) begin
                scanning <= 1'b1;
                scan_index <= '0;
                scan_pass <= pass;
            end else if (scanning) begin
                scanning <= 32'(scan_index) != CORR_BINS - 1;
                scan_index <= scan_index + 1'b1;
            end
            if (clear_peak) begin
                best_metric <= '0;
                best_k <= 4'd15;
            end else if (scanning && (scan_metric > best_metric || (scan_metric == best_metric && scan_k < best_k))) begin
                best_metric <= scan_metric;
                best_k <= scan_k;
            end
        end
    end

endmodule
