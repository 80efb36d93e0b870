// AHB bridge, hclk half: request toggle and the held transfer
// Only hresetn resets this half. After a core reset the core half takes up the request
// level it finds, so this half keeps its toggle and needs no hclk during the core reset.
module tdmr_bridge_hclk (
    input  logic        hclk,
    input  logic        hrst_n,
    input  logic        core_rst_n,
    input  logic        core_ready,
    input  logic        acknowledge,
    input  logic        take_address,
    input  logic        take_data,
    input  logic        send,
    input  logic [11:2] haddr,
    input  logic        hwrite,
    input  logic [31:0] hwdata,
    output logic        core_running,
    output logic        ready,
    output logic        done,
    output logic        request,
    output logic [11:2] address,
    output logic        write,
    output logic [31:0] write_data
);

    // Core reset as seen here
    logic core_out_of_reset;
    logic [1:0] core_reset_sampled;

    tdmr_sync #(
        .WIDTH      (1),
        .STAGES     (2),
        .RESET_VALUE(1'b0)
    ) u_core_reset_sync (
        .clk  (hclk),
        .rst_n(hrst_n),
        .d    (core_rst_n),
        .q    (core_out_of_reset)
    );

    // Until the synchronizer has sampled the core reset twice after hresetn, the core is taken
    // as running, so a transfer taken at the first edge waits for the bridge instead of ERROR.
    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            core_reset_sampled <= 2'b00;
        end else begin
            core_reset_sampled <= {core_reset_sampled[0], 1'b1};
        end
    end

    assign core_running = core_out_of_reset | ~core_reset_sampled[1];

    // Core half out of reset
    tdmr_sync #(
        .WIDTH      (1),
        .STAGES     (2),
        .RESET_VALUE(1'b0)
    ) u_ready_sync (
        .clk  (hclk),
        .rst_n(hrst_n),
        .d    (core_ready),
        .q    (ready)
    );

    // Request and acknowledge toggles
    logic acknowledge_sync;

    tdmr_sync #(
        .WIDTH      (1),
        .STAGES     (3),
        .RESET_VALUE(1'b0)
    ) u_acknowledge_sync (
        .clk  (hclk),
        .rst_n(hrst_n),
        .d    (acknowledge),
        .q    (acknowledge_sync)
    );

    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            request <= 1'b0;
        end else if (send) begin
            request <= ~request;
        end
    end

    assign done = (request == acknowledge_sync);

    // Held transfer
    // These registers have no reset. The core half may still be reading them in the
    // cycles between a reset of either domain and the reset of the core half.
    always_ff @(posedge hclk) begin
        if (take_address) begin
            address <= haddr;
            write <= hwrite;
        end
        if (take_data) begin
            write_data <= hwdata;
        end
    end

endmodule
