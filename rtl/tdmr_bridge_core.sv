// AHB bridge, core half: request detection, register strobe and held read data
module tdmr_bridge_core (
    input  logic        clk,
    input  logic        rst_n,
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

    // Half reset, joined with the hclk reset
    logic hclk_out_of_reset;
    logic half_rst_n;

    tdmr_sync #(
        .WIDTH      (1),
        .STAGES     (2),
        .RESET_VALUE(1'b0)
    ) u_hclk_reset_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (hclk_rst_n),
        .q    (hclk_out_of_reset)
    );

    // Written as AND and OR to keep a multiplexer out of the reset net. With test_mode
    // high the half takes its own reset alone, as scan needs.
    assign half_rst_n = rst_n & (test_mode | hclk_out_of_reset);

    // Out of reset, for the hclk half
    // For 16 cycles after reset the acknowledge follows the request without an access. The
    // hclk half keeps its toggle over a core reset, so the level found here is answered, not
    // replayed; the three-stage request synchronizer shows it within four cycles.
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
        .rst_n(half_rst_n),
        .d    (request),
        .q    (request_sync)
    );

    assign pending = request_sync ^ acknowledge;

    always_ff @(posedge clk or negedge half_rst_n) begin
        if (!half_rst_n) begin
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
    // rst_n falls, and that read still ends OKAY.
    always_ff @(posedge clk) begin
        if (pending & ~write & ready) begin
            held_read_data <= read_data;
        end
    end

endmodule
