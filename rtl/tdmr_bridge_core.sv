// AHB bridge, core half: request detection, register strobe and held read data
module tdmr_bridge_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        hclk_rst_n,
    input  logic        request,
    input  logic        write,
    input  logic [31:0] read_data,
    output logic        ready,
    output logic        acknowledge,
    output logic        write_enable,
    output logic [31:0] held_read_data
);

    // Resets of this half
    // The toggles take hresetn alone, so a core reset leaves them equal to the hclk half's
    // and hclk need not run over it. Their synchronizer has no reset of its own for that
    // reason; it shows hresetn two edges after it falls.
    logic hclk_out_of_reset;
    logic toggle_rst_n;
    logic half_rst_n;

    tdmr_sync #(
        .WIDTH      (1),
        .STAGES     (2),
        .RESET_VALUE(1'b0)
    ) u_hclk_reset_sync (
        .clk  (clk),
        .rst_n(1'b1),
        .d    (hclk_rst_n),
        .q    (hclk_out_of_reset)
    );

    // Written as AND and OR to keep a multiplexer out of the reset nets. With test_mode
    // high the half takes the core reset alone, as scan needs.
    assign toggle_rst_n = (test_mode & rst_n) | (~test_mode & hclk_out_of_reset);
    assign half_rst_n = rst_n & (test_mode | hclk_out_of_reset);

    // Out of reset, for the hclk half
    // While the half is in reset and for 16 cycles after, the acknowledge follows the
    // request without an access, so a request sent as a core reset began is answered here
    // while the hclk half has already ended it with ERROR.
    logic [3:0] settle_count;

    always_ff @(posedge clk or negedge half_rst_n) begin
        if (!half_rst_n) begin
            settle_count <= '0;
            ready <= 1'b0;
        end else if (!ready) begin
            settle_count <= settle_count + 4'd1;
            ready <= settle_count == 4'd15;
        end
    end

    // Request and acknowledge toggles
    logic request_sync;
    logic pending;

    tdmr_sync #(
        .WIDTH      (1),
        .STAGES     (3),
        .RESET_VALUE(1'b0)
    ) u_request_sync (
        .clk  (clk),
        .rst_n(toggle_rst_n),
        .d    (request),
        .q    (request_sync)
    );

    assign pending = request_sync ^ acknowledge;

    always_ff @(posedge clk or negedge toggle_rst_n) begin
        if (!toggle_rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_sync;
        end
    end

    // Register access
    // The access takes the one core edge at which pending is high, so a reset lands either
    // before or after it. Ready keeps the strobe off while the half is in reset.
    assign write_enable = pending & write & ready;

    // Held read data has no reset. The hclk half may take it as a read completes just as
    // rst_n falls, and that read still ends OKAY. Its gate opens only on the read's access
    // edge, so the word holds still through the handshake.
    logic held_read_data_enable;
    logic held_read_data_clock;

    assign held_read_data_enable = pending & ~write & ready;

    tdmr_clock_gate u_held_read_data_gate (
        .clk        (clk),
        .enable     (held_read_data_enable),
        .test_enable(scan_en),
        .gated_clk  (held_read_data_clock)
    );

    a_held_read_data_gate: assert property (@(posedge clk) disable iff (!rst_n) (pending & ~write & ready) |-> held_read_data_enable)
        else $error("bridge: held read data loads with its gate closed");

    always_ff @(posedge held_read_data_clock) begin
        held_read_data <= read_data;
    end

endmodule
