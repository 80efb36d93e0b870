// A frame buffer strip is one 1024x64 with its access and capture registers.
// The access registers (cycle 1) and the capture registers (cycle 3) each run
// on their own clock gate, open while that stage holds a valid access. The
// macro's data goes straight into the capture registers, because its clock to
// output leaves only about 1.4 ns of the cycle.
module tdmr_strip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        access,
    input  logic        write,
    input  logic [9:0]  address,
    input  logic        half,
    input  logic [29:0] write_data,
    output logic        read_valid,
    output logic [31:0] read_data
);

    logic        access_clock;
    logic        capture_clock;
    logic        access_valid;
    logic        access_write;
    logic [9:0]  access_address;
    logic        access_half;
    logic [29:0] access_data;
    logic        read_half;
    logic        read_pending;
    logic [63:0] macro_data;
    logic        capture_half;
    logic [63:0] capture_data;

    // Cycle 1
    tdmr_clock_gate u_access_gate (
        .clk        (clk),
        .enable     (access || access_valid),
        .test_enable(scan_en),
        .gated_clk  (access_clock)
    );

    always_ff @(posedge access_clock or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_write <= 1'b0;
        end else begin
            access_valid <= access;
            access_write <= write;
        end
    end

    // The half select moves on with the next gated edge, which is the one that
    // ends the access, so it is ready for the capture one cycle later.
    always_ff @(posedge access_clock) begin
        access_address <= address;
        access_half <= half;
        access_data <= write_data;
        read_half <= access_half;
    end

    // Cycle 2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= access_valid && !access_write;
        end
    end

    tdmr_sram_1024x64 u_sram (
        .clk       (clk),
        .enable    (access_valid),
        .write     (access_write),
        .address   (access_address),
        .write_data({2'b00, access_data, 2'b00, access_data}),
        .write_mask({{32{access_half}}, {32{!access_half}}}),
        .read_data (macro_data)
    );

    // Cycle 3
    tdmr_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (read_pending || read_valid),
        .test_enable(scan_en),
        .gated_clk  (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_pending;
        end
    end

    always_ff @(posedge capture_clock) begin
        capture_data <= macro_data;
        capture_half <= read_half;
    end

    assign read_data = capture_half ? capture_data[63:32] : capture_data[31:0];

endmodule
