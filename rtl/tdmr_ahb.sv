// AHB-Lite slave and host interface
//
// We take a word transfer in the address phase, hold it in the bridge's hclk half and
// toggle a request to the core half, which does the register access on one core edge and
// toggles the acknowledge back. The data phase is stalled until the acknowledge arrives,
// and also while the bridge comes out of reset. Anything but an aligned word transfer,
// and every transfer while the core is seen in reset, gets the two-cycle ERROR response
// and is never forwarded.
module tdmr_ahb (
    // AHB-Lite slave
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hrst_n,
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,
    output logic         irq,

    // Core clock and reset
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,

    // Fields that act at once
    output logic         enable,
    output logic [4:0]   carrier_kp,
    output logic [4:0]   carrier_ki,
    output logic [4:0]   track_kp,
    output logic [4:0]   track_ki,
    output logic [5:0]   lock_on,
    output logic [5:0]   lock_off,
    output logic [3:0]   lock_window,
    output logic [19:0]  lock_timeout,
    output logic [19:0]  sync_timeout,
    output logic [15:0]  bin_step,
    output logic [15:0]  sync_threshold,
    output logic [10:0]  sync_window,
    output logic [3:0]   miss_limit,
    output logic [4:0]   timing_kp,
    output logic [4:0]   timing_ki,
    output logic [3:0]   dc_shift,
    output logic [9:0]   iq_gain,
    output logic [9:0]   iq_phase,

    // Active frame settings
    output logic [6:0]   preamble_length,
    output logic [11:0]  slot_length,
    output logic [191:0] preamble,
    output logic [9:0]   rows,
    output logic [9:0]   columns,
    output logic [3:0]   quant_shift,
    output logic [55:0]  channel_number,
    output logic [7:0]   channel_enable,
    output logic         resync,

    // Status and events
    input  logic         locked,
    input  logic         searching,
    input  logic [3:0]   best_bin,
    input  logic [1:0]   sync_state,
    input  logic [1:0]   ambiguity,
    input  logic         draining,
    input  logic         in_sync,
    input  logic [19:0]  carrier_frequency,
    input  logic [15:0]  peak_metric,
    input  logic         lock_event,
    input  logic         sync_event,
    input  logic         sync_lost_event,
    input  logic         search_restart_event,
    input  logic         overrun_event,
    input  logic         frame_drained_event,
    input  logic         frame_start
);

    // Data phase states, coded as {hresp, stall, write data due, not yet sent}
    typedef enum logic [3:0] {
        IDLE        = 4'b0000,
        WRITE_DATA  = 4'b0110,
        WAIT_BRIDGE = 4'b0101,
        WAIT_CORE   = 4'b0100,
        ERROR_FIRST = 4'b1100,
        ERROR_LAST  = 4'b1000
    } state_t;

    state_t state;

    logic bridge_ready;
    logic bridge_idle;
    logic core_running;
    logic bridge_done;
    logic request;
    logic acknowledge;
    logic core_ready;
    logic [11:2] address;
    logic held_write;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic [31:0] held_read_data;
    logic write_enable;
    logic irq_request;

    // Address phase
    logic selected;
    logic legal;
    logic accepting;
    logic take_address;
    logic send_write;
    logic send;

    assign selected = hsel & htrans[1] & hready;
    assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    assign accepting = (state == IDLE) | (state == ERROR_LAST);
    assign take_address = accepting & selected & legal & core_running;
    // A request goes out only while the core half is ready and has answered the last one,
    // since after a core reset its acknowledge takes a while to come back to the request.
    assign bridge_idle = bridge_ready & bridge_done;
    assign send_write = ((state == WRITE_DATA) | (state == WAIT_BRIDGE)) & core_running & bridge_idle;
    assign send = (take_address & ~hwrite & bridge_idle) | send_write;

    // The slave takes hresetn directly, released on hclk as AHB-Lite defines it, so it can
    // take a transfer at the first edge after reset while the bridge is still in its own.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE, ERROR_LAST: begin
                    if (take_address & hwrite) begin
                        state <= WRITE_DATA;
                    end else if (take_address) begin
                        state <= bridge_idle ? WAIT_CORE : WAIT_BRIDGE;
                    end else if (selected) begin
                        state <= ERROR_FIRST;
                    end else begin
                        state <= IDLE;
                    end
                end
                WRITE_DATA, WAIT_BRIDGE: begin
                    if (!core_running) begin
                        state <= ERROR_FIRST;
                    end else if (bridge_idle) begin
                        state <= WAIT_CORE;
                    end else begin
                        state <= WAIT_BRIDGE;
                    end
                end
                WAIT_CORE: begin
                    if (!bridge_ready) begin
                        state <= ERROR_FIRST;
                    end else if (bridge_done) begin
                        state <= IDLE;
                    end
                end
                ERROR_FIRST: begin
                    state <= ERROR_LAST;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign hresp = state[3];
    assign hreadyout = ~state[2];

    // Read data
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hrdata <= 32'd0;
        end else if ((state == WAIT_CORE) & bridge_ready & bridge_done & ~held_write) begin
            hrdata <= held_read_data;
        end
    end

    // Bridge
    tdmr_bridge_hclk u_bridge_hclk (
        .hclk        (hclk),
        .hrst_n      (hrst_n),
        .core_rst_n  (rst_n),
        .core_ready  (core_ready),
        .acknowledge (acknowledge),
        .take_address(take_address),
        .take_data   (state == WRITE_DATA),
        .send        (send),
        .haddr       (haddr[11:2]),
        .hwrite      (hwrite),
        .hwdata      (hwdata),
        .core_running(core_running),
        .ready       (bridge_ready),
        .done        (bridge_done),
        .request     (request),
        .address     (address),
        .write       (held_write),
        .write_data  (write_data)
    );

    tdmr_bridge_core u_bridge_core (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .hclk_rst_n    (hrst_n),
        .request       (request),
        .write         (held_write),
        .read_data     (read_data),
        .ready         (core_ready),
        .acknowledge   (acknowledge),
        .write_enable  (write_enable),
        .held_read_data(held_read_data)
    );

    // Register file
    tdmr_registers u_registers (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .write_enable        (write_enable),
        .address             (address),
        .write_data          (write_data),
        .read_data           (read_data),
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
        .frame_start         (frame_start),
        .irq_request         (irq_request)
    );

    // Interrupt into hclk
    tdmr_sync #(
        .WIDTH      (1),
        .STAGES     (2),
        .RESET_VALUE(1'b0)
    ) u_irq_sync (
        .clk  (hclk),
        .rst_n(hrst_n),
        .d    (irq_request),
        .q    (irq)
    );

endmodule
