// Proof harness: a frame buffer strip against one whose half select is inverted
module half_swap (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        access,
    input  logic        write,
    input  logic [9:0]  address,
    input  logic        half,
    input  logic [29:0] write_data
);

    logic        valid_released;
    logic        valid_swapped;
    logic [31:0] data_released;
    logic [31:0] data_swapped;
    logic        half_swapped;

    // The broken case inverts the half select of writes only
`ifdef BROKEN
    assign half_swapped = write ? !half : half;
`else
    assign half_swapped = !half;
`endif

    tdmr_strip released (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .access    (access),
        .write     (write),
        .address   (address),
        .half      (half),
        .write_data(write_data),
        .read_valid(valid_released),
        .read_data (data_released)
    );

    tdmr_strip swapped (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .access    (access),
        .write     (write),
        .address   (address),
        .half      (half_swapped),
        .write_data(write_data),
        .read_valid(valid_swapped),
        .read_data (data_swapped)
    );

    function automatic logic [63:0] swap(input logic [63:0] word);
        return {word[31:0], word[63:32]};
    endfunction

    // One address, free at the start and held. Words at other addresses are
    // never compared, so a difference anywhere shows with some choice of it.
    logic [9:0] watched;
    logic       first = 1'b1;

    always_ff @(posedge clk) begin
        watched <= watched;
        first <= 1'b0;
    end

    // Address of the word in the macro's output register and in the capture registers
    logic [9:0] out_address;
    logic [9:0] captured_address;

    always_ff @(posedge clk) begin
        if (released.u_sram.u_macro.A_MEN && released.u_sram.u_macro.A_REN) begin
            out_address <= released.u_sram.u_macro.A_ADDR;
        end
        if (released.read_pending || released.read_valid) begin
            captured_address <= out_address;
        end
    end

    // Relation between the two strips
    logic same_control;
    logic halves_inverted;
    logic word_swapped;
    logic out_swapped;
    logic capture_swapped;

    assign same_control = swapped.access_valid == released.access_valid
        && swapped.access_write == released.access_write
        && swapped.access_address == released.access_address
        && swapped.access_data == released.access_data
        && swapped.read_pending == released.read_pending
        && swapped.read_valid == released.read_valid
        && swapped.u_access_gate.u_cell.enable_latch == released.u_access_gate.u_cell.enable_latch
        && swapped.u_capture_gate.u_cell.enable_latch == released.u_capture_gate.u_cell.enable_latch;
    assign halves_inverted = swapped.access_half != released.access_half
        && swapped.read_half != released.read_half
        && swapped.capture_half != released.capture_half;
    assign word_swapped = swapped.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[watched]
        == swap(released.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[watched]);
    assign out_swapped = out_address != watched
        || swapped.u_sram.u_macro.A_DOUT == swap(released.u_sram.u_macro.A_DOUT);
    assign capture_swapped = captured_address != watched
        || swapped.capture_data == swap(released.capture_data);

    // Both start in states that differ by the swap of every word's halves
    always @(*) begin
        if (first) begin
            assume (same_control && halves_inverted && word_swapped && out_swapped && capture_swapped);
        end else begin
`ifndef BROKEN
            assert (same_control);
            assert (halves_inverted);
            assert (word_swapped);
            assert (out_swapped);
            assert (capture_swapped);
`endif
            assert (valid_swapped == valid_released);
            assert (captured_address != watched || data_swapped == data_released);
        end
    end

endmodule
