// Acquisition group: carrier loop, frequency search, preamble correlator and frame sync
module tdmr_acquisition #(
    parameter int CORR_BINS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         symbol_valid,
    input  logic [9:0]   symbol_i,
    input  logic [9:0]   symbol_q,
    input  logic         enable,
    input  logic [4:0]   carrier_kp,
    input  logic [4:0]   carrier_ki,
    input  logic [4:0]   track_kp,
    input  logic [4:0]   track_ki,
    input  logic [5:0]   lock_on,
    input  logic [5:0]   lock_off,
    input  logic [3:0]   lock_window,
    input  logic [19:0]  lock_timeout,
    input  logic [19:0]  sync_timeout,
    input  logic [15:0]  bin_step,
    input  logic [15:0]  sync_threshold,
    input  logic [10:0]  sync_window,
    input  logic [3:0]   miss_limit,
    input  logic [6:0]   preamble_length,
    input  logic [11:0]  slot_length,
    input  logic [191:0] preamble,
    input  logic         resync,
    input  logic         samples_lost,
    output logic         carrier_valid,
    output logic [9:0]   carrier_i,
    output logic [9:0]   carrier_q,
    output logic         candidate,
    output logic         confirm,
    output logic         in_sync,
    output logic         sync_lost,
    output logic [1:0]   ambiguity,
    output logic         locked,
    output logic         searching,
    output logic [3:0]   best_bin,
    output logic [1:0]   sync_state,
    output logic [19:0]  carrier_frequency,
    output logic [15:0]  peak_metric,
    output logic         lock_event,
    output logic         sync_event,
    output logic         sync_lost_event,
    output logic         search_restart_event
);

    logic        loop_closed;
    logic        seed;
    logic [19:0] seed_frequency;
    logic [19:0] base_frequency;
    logic [2:0]  pass;
    logic        accept;
    logic        clear_peak;
    logic        metric_valid;
    logic [11:0] metric;
    logic [11:0] correlation_re;
    logic [11:0] correlation_im;
    logic        peak_busy;
    logic [3:0]  best_k;

    tdmr_carrier u_carrier (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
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
        .carrier_valid    (carrier_valid),
        .carrier_i        (carrier_i),
        .carrier_q        (carrier_q),
        .carrier_frequency(carrier_frequency),
        .locked           (locked),
        .lock_event       (lock_event)
    );

    tdmr_search #(
        .CORR_BINS(CORR_BINS)
    ) u_search (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .enable              (enable),
        .bin_step            (bin_step),
        .lock_timeout        (lock_timeout),
        .sync_timeout        (sync_timeout),
        .preamble_length     (preamble_length),
        .slot_length         (slot_length),
        .metric_valid        (metric_valid),
        .peak_busy           (peak_busy),
        .best_k              (best_k),
        .locked              (locked),
        .in_sync             (in_sync),
        .searching           (searching),
        .base_frequency      (base_frequency),
        .pass                (pass),
        .accept              (accept),
        .clear_peak          (clear_peak),
        .loop_closed         (loop_closed),
        .seed                (seed),
        .seed_frequency      (seed_frequency),
        .best_bin            (best_bin),
        .search_restart_event(search_restart_event)
    );

    tdmr_correlator #(
        .CORR_BINS(CORR_BINS)
    ) u_correlator (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .carrier_valid  (carrier_valid),
        .carrier_i      (carrier_i),
        .carrier_q      (carrier_q),
        .preamble_length(preamble_length),
        .preamble       (preamble),
        .bin_step       (bin_step),
        .searching      (searching),
        .base_frequency (base_frequency),
        .pass           (pass),
        .accept         (accept),
        .clear_peak     (clear_peak),
        .seed           (seed),
        .metric_valid   (metric_valid),
        .metric         (metric),
        .correlation_re (correlation_re),
        .correlation_im (correlation_im),
        .peak_busy      (peak_busy),
        .best_k         (best_k)
    );

    tdmr_frame_sync u_frame_sync (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .enable         (enable),
        .locked         (locked),
        .metric_valid   (metric_valid),
        .metric         (metric),
        .correlation_re (correlation_re),
        .correlation_im (correlation_im),
        .sync_threshold (sync_threshold),
        .sync_window    (sync_window),
        .miss_limit     (miss_limit),
        .preamble_length(preamble_length),
        .slot_length    (slot_length),
        .resync         (resync),
        .samples_lost   (samples_lost),
        .candidate      (candidate),
        .confirm        (confirm),
        .in_sync        (in_sync),
        .sync_lost      (sync_lost),
        .ambiguity      (ambiguity),
        .sync_state     (sync_state),
        .peak_metric    (peak_metric),
        .sync_event     (sync_event),
        .sync_lost_event(sync_lost_event)
    );

endmodule
