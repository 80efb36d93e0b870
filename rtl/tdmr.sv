// Sheepshead-TDMR: QPSK TDM demodulator and deinterleaver
//
// The number of correlator bins is a configuration, not a parameter of the
// top: tdmr has 2 (the default) and the derivative tdmr-bins4 has 4, set by
// the define TDMR_CORR_BINS in its design description, for the RTL and the
// bench alike.
`ifndef TDMR_CORR_BINS
`define TDMR_CORR_BINS 2
`endif
module tdmr (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        adc_clk,
    input  logic        adc_rst_n,
    input  logic [9:0]  adc_i,
    input  logic [9:0]  adc_q,
    output logic [31:0] out_data,
    output logic        out_valid,
    input  logic        out_ready,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int CORR_BINS = `TDMR_CORR_BINS;

    // Reset synchronizers
    logic core_rst_n;
    logic adc_domain_rst_n;
    logic count_rst_n;
    logic hclk_rst_n;

    tdmr_reset_sync u_core_reset (
        .clk      (clk),
        .rst_n_in (rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    tdmr_reset_sync u_adc_reset (
        .clk      (adc_clk),
        .rst_n_in (adc_rst_n),
        .test_mode(test_mode),
        .rst_n_out(adc_domain_rst_n)
    );

    // The core reset also clears the ADC sample count, which adc_rst_n leaves running
    tdmr_reset_sync u_count_reset (
        .clk      (adc_clk),
        .rst_n_in (rst_n),
        .test_mode(test_mode),
        .rst_n_out(count_rst_n)
    );

    tdmr_reset_sync u_hclk_reset (
        .clk      (hclk),
        .rst_n_in (hresetn),
        .test_mode(test_mode),
        .rst_n_out(hclk_rst_n)
    );

    // Register fields
    logic         enable;
    logic [4:0]   carrier_kp;
    logic [4:0]   carrier_ki;
    logic [4:0]   track_kp;
    logic [4:0]   track_ki;
    logic [5:0]   lock_on;
    logic [5:0]   lock_off;
    logic [3:0]   lock_window;
    logic [19:0]  lock_timeout;
    logic [19:0]  sync_timeout;
    logic [15:0]  bin_step;
    logic [15:0]  sync_threshold;
    logic [10:0]  sync_window;
    logic [3:0]   miss_limit;
    logic [4:0]   timing_kp;
    logic [4:0]   timing_ki;
    logic [3:0]   dc_shift;
    logic [9:0]   iq_gain;
    logic [9:0]   iq_phase;
    logic [6:0]   preamble_length;
    logic [11:0]  slot_length;
    logic [191:0] preamble;
    logic [9:0]   rows;
    logic [9:0]   columns;
    logic [3:0]   quant_shift;
    logic [55:0]  channel_number;
    logic [7:0]   channel_enable;
    logic         resync;
    logic         adc_in_reset;

    // Status and events
    logic         locked;
    logic         searching;
    logic [3:0]   best_bin;
    logic [1:0]   sync_state;
    logic [1:0]   ambiguity;
    logic         draining;
    logic         in_sync;
    logic [19:0]  carrier_frequency;
    logic [15:0]  peak_metric;
    logic         lock_event;
    logic         sync_event;
    logic         sync_lost_event;
    logic         search_restart_event;
    logic         overrun_event;
    logic         frame_drained_event;
    logic         frame_start;

    // Sample and symbol streams
    logic         sample_valid;
    logic [9:0]   sample_i;
    logic [9:0]   sample_q;
    logic         symbol_valid;
    logic [9:0]   symbol_i;
    logic [9:0]   symbol_q;
    logic         carrier_valid;
    logic [9:0]   carrier_i;
    logic [9:0]   carrier_q;
    logic         candidate;
    logic         confirm;
    logic         sync_lost;

    // Input stage
    tdmr_input u_input (
        .adc_clk     (adc_clk),
        .adc_rst_n   (adc_domain_rst_n),
        .count_rst_n (count_rst_n),
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .adc_i       (adc_i),
        .adc_q       (adc_q),
        .dc_shift    (dc_shift),
        .iq_gain     (iq_gain),
        .iq_phase    (iq_phase),
        .sample_valid(sample_valid),
        .sample_i    (sample_i),
        .sample_q    (sample_q),
        .adc_in_reset(adc_in_reset)
    );

    // Matched filter and timing recovery
    tdmr_timing u_timing (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .sample_valid(sample_valid),
        .sample_i    (sample_i),
        .sample_q    (sample_q),
        .timing_kp   (timing_kp),
        .timing_ki   (timing_ki),
        .symbol_valid(symbol_valid),
        .symbol_i    (symbol_i),
        .symbol_q    (symbol_q)
    );

    // Acquisition and tracking
    tdmr_acquisition #(
        .CORR_BINS(CORR_BINS)
    ) u_acquisition (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .symbol_valid        (symbol_valid),
        .symbol_i            (symbol_i),
        .symbol_q            (symbol_q),
        .enable              (enable),
        .carrier_kp          (carrier_kp),
        .carrier_ki          (carrier_ki),
        .track_kp            (track_kp),
        .track_ki            (track_ki),
        .lock_on             (lock_on),
        .lock_off            (lock_off),
        .lock_window         (lock_window),
        .lock_timeout        (lock_timeout),
        .sync_timeout        (sync_timeout),
        .bin_step            (bin_step),
        .sync_threshold      (sync_threshold),
        .sync_window         (sync_window),
        .miss_limit          (miss_limit),
        .preamble_length     (preamble_length),
        .slot_length         (slot_length),
        .preamble            (preamble),
        .resync              (resync),
        .samples_lost        (adc_in_reset),
        .carrier_valid       (carrier_valid),
        .carrier_i           (carrier_i),
        .carrier_q           (carrier_q),
        .candidate           (candidate),
        .confirm             (confirm),
        .in_sync             (in_sync),
        .sync_lost           (sync_lost),
        .ambiguity           (ambiguity),
        .locked              (locked),
        .searching           (searching),
        .best_bin            (best_bin),
        .sync_state          (sync_state),
        .carrier_frequency   (carrier_frequency),
        .peak_metric         (peak_metric),
        .lock_event          (lock_event),
        .sync_event          (sync_event),
        .sync_lost_event     (sync_lost_event),
        .search_restart_event(search_restart_event)
    );

    // Buffer, demultiplexer and deinterleaver
    tdmr_back_end u_back_end (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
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

    // Host interface
    tdmr_ahb u_host (
        .hclk                (hclk),
        .hresetn             (hresetn),
        .hrst_n              (hclk_rst_n),
        .hsel                (hsel),
        .haddr               (haddr),
        .htrans              (htrans),
        .hwrite              (hwrite),
        .hsize               (hsize),
        .hwdata              (hwdata),
        .hready              (hready),
        .hreadyout           (hreadyout),
        .hresp               (hresp),
        .hrdata              (hrdata),
        .irq                 (irq),
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .enable              (enable),
        .carrier_kp          (carrier_kp),
        .carrier_ki          (carrier_ki),
        .track_kp            (track_kp),
        .track_ki            (track_ki),
        .lock_on             (lock_on),
        .lock_off            (lock_off),
        .lock_window         (lock_window),
        .lock_timeout        (lock_timeout),
        .sync_timeout        (sync_timeout),
        .bin_step            (bin_step),
        .sync_threshold      (sync_threshold),
        .sync_window         (sync_window),
        .miss_limit          (miss_limit),
        .timing_kp           (timing_kp),
        .timing_ki           (timing_ki),
        .dc_shift            (dc_shift),
        .iq_gain             (iq_gain),
        .iq_phase            (iq_phase),
        .preamble_length     (preamble_length),
        .slot_length         (slot_length),
        .preamble            (preamble),
        .rows                (rows),
        .columns             (columns),
        .quant_shift         (quant_shift),
        .channel_number      (channel_number),
        .channel_enable      (channel_enable),
        .resync              (resync),
        .locked              (locked),
        .searching           (searching),
        .best_bin            (best_bin),
        .sync_state          (sync_state),
        .ambiguity           (ambiguity),
        .draining            (draining),
        .in_sync             (in_sync),
        .carrier_frequency   (carrier_frequency),
        .peak_metric         (peak_metric),
        .lock_event          (lock_event),
        .sync_event          (sync_event),
        .sync_lost_event     (sync_lost_event),
        .search_restart_event(search_restart_event),
        .overrun_event       (overrun_event),
        .frame_drained_event (frame_drained_event),
        .frame_start         (frame_start)
    );

    // Chains are stitched in the layout
    assign scan_out = 8'h00;

endmodule
