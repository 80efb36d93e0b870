// Back end: soft-symbol buffer, demux and deinterleaver
module tdmr_back_end (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        carrier_valid,
    input  logic [9:0]  carrier_i,
    input  logic [9:0]  carrier_q,
    input  logic        candidate,
    input  logic        confirm,
    // Not needed here, because confirm and sync_lost mark the time in sync
    input  logic        in_sync,
    input  logic        sync_lost,
    input  logic [1:0]  ambiguity,
    input  logic [11:0] slot_length,
    input  logic [6:0]  preamble_length,
    input  logic [9:0]  rows,
    input  logic [9:0]  columns,
    input  logic [3:0]  quant_shift,
    input  logic [55:0] channel_number,
    input  logic [7:0]  channel_enable,
    input  logic        out_ready,
    output logic        out_valid,
    output logic [31:0] out_data,
    output logic        frame_start,
    output logic        draining,
    output logic        overrun_event,
    output logic        frame_drained_event
);

    logic        read_request;
    logic        read_grant;
    logic        symbol_available;
    logic [7:0]  symbol_i;
    logic [7:0]  symbol_q;
    logic        write_valid;
    logic [11:0] write_address;
    logic [29:0] write_data;
    logic        frame_done;
    logic [9:0]  frame_rows;
    logic [9:0]  frame_columns;
    logic [7:0]  frame_entries;
    logic [83:0] frame_bases;

    tdmr_symbol_buffer u_symbol_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .enable          (enable),
        .carrier_valid   (carrier_valid),
        .carrier_i       (carrier_i),
        .carrier_q       (carrier_q),
        .candidate       (candidate),
        .confirm         (confirm),
        .sync_lost       (sync_lost),
        .read_request    (read_request),
        .read_grant      (read_grant),
        .symbol_available(symbol_available),
        .symbol_i        (symbol_i),
        .symbol_q        (symbol_q)
    );

    tdmr_demux u_demux (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .enable          (enable),
        .candidate       (candidate),
        .confirm         (confirm),
        .sync_lost       (sync_lost),
        .ambiguity       (ambiguity),
        .slot_length     (slot_length),
        .preamble_length (preamble_length),
        .rows            (rows),
        .columns         (columns),
        .quant_shift     (quant_shift),
        .channel_number  (channel_number),
        .channel_enable  (channel_enable),
        .read_request    (read_request),
        .read_grant      (read_grant),
        .symbol_available(symbol_available),
        .symbol_i        (symbol_i),
        .symbol_q        (symbol_q),
        .frame_start     (frame_start),
        .write_valid     (write_valid),
        .write_address   (write_address),
        .write_data      (write_data),
        .frame_done      (frame_done),
        .frame_rows      (frame_rows),
        .frame_columns   (frame_columns),
        .frame_entries   (frame_entries),
        .frame_bases     (frame_bases)
    );

    tdmr_deinterleaver u_deinterleaver (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .write_valid        (write_valid),
        .write_address      (write_address),
        .write_data         (write_data),
        .frame_done         (frame_done),
        .frame_rows         (frame_rows),
        .frame_columns      (frame_columns),
        .frame_entries      (frame_entries),
        .frame_bases        (frame_bases),
        .out_ready          (out_ready),
        .out_valid          (out_valid),
        .out_data           (out_data),
        .draining           (draining),
        .overrun_event      (overrun_event),
        .frame_drained_event(frame_drained_event)
    );

endmodule
