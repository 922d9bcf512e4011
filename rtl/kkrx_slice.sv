// ------------------------------------------------------------------
// kkrx_slice.sv : Stokes-vector Kramers-Kronig receiver slice
// ------------------------------------------------------------------

module kkrx_slice #(
    parameter int HILBERT_TAPS = 24
) (
    // core clocks and reset
    input  logic        core_clk,
    input  logic        scan_clk,
    input  logic        core_rst_n,

    // lanes
    input  logic        lane_clk0,
    input  logic        lane_clk1,
    input  logic        lane_clk2,
    input  logic [31:0] lane0_data,
    input  logic [31:0] lane1_data,
    input  logic [31:0] lane2_data,
    input  logic        lane0_marker,
    input  logic        lane1_marker,
    input  logic        lane2_marker,
    input  logic        lane0_rst_n,
    input  logic        lane1_rst_n,
    input  logic        lane2_rst_n,

    // symbol output
    output logic [47:0] sym_data,
    output logic        sym_valid,
    output logic [1:0]  sym_type,

    // configuration packets
    input  logic [15:0] cfg_data,
    input  logic        cfg_valid,
    output logic        cfg_ready,

    // scan
    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // The scan insertion script connects scan_in and drives scan_out.
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------

    logic           core_clock;
    logic           core_reset_n;
    logic           stokes_clock;

    logic [2:0]     lane_running;
    logic [2:0]     lane_read_valid;
    logic [2:0]     lane_read_marker;
    logic [2:0]     lane_word_valid;
    logic [2:0]     lane_word_marker;
    logic [2:0]     lane_restart;
    logic [2:0]     lane_empty;
    logic [2:0]     lane_full;
    /* verilator lint_off UNUSEDSIGNAL */
    // The lanes' sticky flags are left open because EVENTS keeps its own
    // sticky copies of the empty and full pulses.
    logic [2:0]     lane_empty_flag;
    logic [2:0]     lane_full_flag;
    /* verilator lint_on UNUSEDSIGNAL */
    logic           lane_flush;
    logic [2:0][31:0] lane_word;
    logic [2:0][3:0]  lane_delay;
    logic [2:0][4:0]  occupancy_current;
    logic [2:0][4:0]  occupancy_minimum;
    logic [2:0][4:0]  occupancy_maximum;

    logic           align_start;
    logic           aligned;
    logic           misalign;
    logic           aligned_valid;
    logic           aligned_marker;
    logic [31:0]    aligned_word0;
    logic [31:0]    aligned_word1;
    logic [31:0]    aligned_word2;

    logic           recon_valid;
    logic [71:0]    recon_w;
    logic [19:0]    recon_cos;
    logic [19:0]    recon_sin;

    logic           estimate_start;
    logic           estimator_enable;
    logic           seed_valid;
    logic [191:0]   seed;
    logic [9:0]     seed_carrier;
    logic           carrier_ok;
    logic           seed_load;

    logic           soft_valid;
    logic [47:0]    soft_data;
    logic           hist_valid;
    logic [95:0]    hist_data;
    logic           error_valid;
    logic [31:0]    error;
    logic           lock;
    logic           lock_lost;
    logic           lock_checked;
    logic [191:0]   taps;
    logic           tap_load;
    logic [191:0]   tap_load_value;
    logic [9:0]     carrier_level;
    logic           err_mode;
    logic           adapt_enable;
    logic [4:0]     step_shift;
    logic           symbols_enable;

    logic [2:0]     state;
    logic           rollback_request;
    logic           save_request;
    logic           rollback_done;
    logic           save_dropped;
    logic           host_loaded;
    logic [1:0]     slot_valid;
    logic           slot_newest;
    logic           timeout_event;

    logic           reply_valid;
    logic [1:0]     reply_type;
    logic [15:0]    reply_field;
    logic           rollback_enable;
    logic           restart_request;
    logic [1:0]     y_turn;
    logic [3:0]     step_acquire;
    logic [3:0]     step_lock;
    logic           adapt;
    logic [15:0]    acquire_timeout;
    logic [15:0]    save_interval;
    logic [11:0]    lock_limit;
    logic [11:0]    unlock_limit;
    logic [2:0]     miss_distance;
    logic           watermark_clear;

    logic           capture_start;
    logic           capture_read;
    logic [1:0]     capture_lane;
    logic [7:0]     capture_address;
    logic           capture_read_done;
    logic [31:0]    capture_read_data;
    logic           capture_busy;
    logic           capture_done;

    logic           store_request;
    logic           store_write;
    logic [6:0]     store_word;
    logic [63:0]    store_write_data;
    logic           store_load;
    logic [5:0]     store_load_set;
    logic           store_done;
    logic           store_busy;
    logic [63:0]    store_read_data;

    assign scan_out = 8'd0;

    // ------------------------------------------------------------------
    // Core clock and reset
    // ------------------------------------------------------------------

    kkrx_clock_mux u_core_clock_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (core_clock)
    );

    kkrx_reset_sync u_core_reset (
        .clk       (core_clock),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    // ------------------------------------------------------------------
    // Lane front ends
    // ------------------------------------------------------------------

    kkrx_lane u_lane0 (
        .lane_clk        (lane_clk0),
        .lane_rst_n      (lane0_rst_n),
        .lane_data       (lane0_data),
        .lane_marker     (lane0_marker),
        .core_clk        (core_clock),
        .core_rst_n      (core_reset_n),
        .test_mode       (test_mode),
        .delay           (lane_delay[0]),
        .watermark_clear (watermark_clear),
        .flush           (lane_flush),
        .running         (lane_running[0]),
        .read_valid      (lane_read_valid[0]),
        .read_marker     (lane_read_marker[0]),
        .word_valid      (lane_word_valid[0]),
        .word_data       (lane_word[0]),
        .word_marker     (lane_word_marker[0]),
        .occupancy       (occupancy_current[0]),
        .occupancy_min   (occupancy_minimum[0]),
        .occupancy_max   (occupancy_maximum[0]),
        .empty_event     (lane_empty[0]),
        .full_event      (lane_full[0]),
        .empty_flag      (lane_empty_flag[0]),
        .full_flag       (lane_full_flag[0]),
        .restart         (lane_restart[0])
    );

    kkrx_lane u_lane1 (
        .lane_clk        (lane_clk1),
        .lane_rst_n      (lane1_rst_n),
        .lane_data       (lane1_data),
        .lane_marker     (lane1_marker),
        .core_clk        (core_clock),
        .core_rst_n      (core_reset_n),
        .test_mode       (test_mode),
        .delay           (lane_delay[1]),
        .watermark_clear (watermark_clear),
        .flush           (lane_flush),
        .running         (lane_running[1]),
        .read_valid      (lane_read_valid[1]),
        .read_marker     (lane_read_marker[1]),
        .word_valid      (lane_word_valid[1]),
        .word_data       (lane_word[1]),
        .word_marker     (lane_word_marker[1]),
        .occupancy       (occupancy_current[1]),
        .occupancy_min   (occupancy_minimum[1]),
        .occupancy_max   (occupancy_maximum[1]),
        .empty_event     (lane_empty[1]),
        .full_event      (lane_full[1]),
        .empty_flag      (lane_empty_flag[1]),
        .full_flag       (lane_full_flag[1]),
        .restart         (lane_restart[1])
    );

    kkrx_lane u_lane2 (
        .lane_clk        (lane_clk2),
        .lane_rst_n      (lane2_rst_n),
        .lane_data       (lane2_data),
        .lane_marker     (lane2_marker),
        .core_clk        (core_clock),
        .core_rst_n      (core_reset_n),
        .test_mode       (test_mode),
        .delay           (lane_delay[2]),
        .watermark_clear (watermark_clear),
        .flush           (lane_flush),
        .running         (lane_running[2]),
        .read_valid      (lane_read_valid[2]),
        .read_marker     (lane_read_marker[2]),
        .word_valid      (lane_word_valid[2]),
        .word_data       (lane_word[2]),
        .word_marker     (lane_word_marker[2]),
        .occupancy       (occupancy_current[2]),
        .occupancy_min   (occupancy_minimum[2]),
        .occupancy_max   (occupancy_maximum[2]),
        .empty_event     (lane_empty[2]),
        .full_event      (lane_full[2]),
        .empty_flag      (lane_empty_flag[2]),
        .full_flag       (lane_full_flag[2]),
        .restart         (lane_restart[2])
    );

    kkrx_align u_align (
        .clk            (core_clock),
        .rst_n          (core_reset_n),
        .align_start    (align_start),
        .read_valid     (lane_read_valid),
        .read_marker    (lane_read_marker),
        .word_valid     (lane_word_valid),
        .word_marker    (lane_word_marker),
        .word_data0     (lane_word[0]),
        .word_data1     (lane_word[1]),
        .word_data2     (lane_word[2]),
        .delay0         (lane_delay[0]),
        .delay1         (lane_delay[1]),
        .delay2         (lane_delay[2]),
        .lane_flush     (lane_flush),
        .aligned        (aligned),
        .misalign       (misalign),
        .aligned_valid  (aligned_valid),
        .aligned_word0  (aligned_word0),
        .aligned_word1  (aligned_word1),
        .aligned_word2  (aligned_word2),
        .aligned_marker (aligned_marker)
    );

    kkrx_capture u_capture (
        .clk            (core_clock),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .aligned_valid  (aligned_valid),
        .aligned_marker (aligned_marker),
        .aligned_word0  (aligned_word0),
        .aligned_word1  (aligned_word1),
        .aligned_word2  (aligned_word2),
        .start          (capture_start),
        .read_request   (capture_read),
        .read_lane      (capture_lane),
        .read_address   (capture_address),
        .read_done      (capture_read_done),
        .read_data      (capture_read_data),
        .busy           (capture_busy),
        .done           (capture_done)
    );

    // ------------------------------------------------------------------
    // Field reconstruction and Stokes estimator
    // ------------------------------------------------------------------

    kkrx_recon #(
        .HILBERT_TAPS (HILBERT_TAPS)
    ) u_recon (
        .clk           (core_clock),
        .rst_n         (core_reset_n),
        .aligned_valid (aligned_valid),
        .aligned_word0 (aligned_word0),
        .aligned_word1 (aligned_word1),
        .aligned_word2 (aligned_word2),
        .recon_valid   (recon_valid),
        .recon_w       (recon_w),
        .recon_cos     (recon_cos),
        .recon_sin     (recon_sin)
    );

    kkrx_clock_gate u_stokes_clock_gate (
        .clk         (core_clock),
        .enable      (estimator_enable),
        .test_enable (scan_en),
        .gated_clk   (stokes_clock)
    );

    kkrx_stokes u_stokes (
        .clk          (stokes_clock),
        .rst_n        (core_reset_n),
        .start        (estimate_start),
        .recon_valid  (recon_valid),
        .recon_w      (recon_w),
        .seed_valid   (seed_valid),
        .seed         (seed),
        .seed_carrier (seed_carrier),
        .carrier_ok   (carrier_ok)
    );

    // ------------------------------------------------------------------
    // MIMO, slicer and LMS loop
    // ------------------------------------------------------------------

    kkrx_mimo u_mimo (
        .core_clk      (core_clock),
        .rst_n         (core_reset_n),
        .recon_w       (recon_w),
        .recon_cos     (recon_cos),
        .recon_sin     (recon_sin),
        .recon_valid   (recon_valid),
        .carrier_level (carrier_level),
        .taps          (taps),
        .soft_valid    (soft_valid),
        .soft_data     (soft_data),
        .hist_valid    (hist_valid),
        .hist_data     (hist_data)
    );

    kkrx_slicer u_slicer (
        .core_clk      (core_clock),
        .rst_n         (core_reset_n),
        .soft_valid    (soft_valid),
        .soft_data     (soft_data),
        .err_mode      (err_mode),
        .tap_load      (tap_load),
        .lock_limit    (lock_limit),
        .unlock_limit  (unlock_limit),
        .miss_distance (miss_distance),
        .error_valid   (error_valid),
        .error         (error),
        .lock          (lock),
        .lock_lost     (lock_lost),
        .lock_checked  (lock_checked)
    );

    kkrx_lms u_lms (
        .core_clk       (core_clock),
        .rst_n          (core_reset_n),
        .error_valid    (error_valid),
        .error          (error),
        .hist_valid     (hist_valid),
        .hist_data      (hist_data),
        .adapt_enable   (adapt_enable),
        .step_shift     (step_shift),
        .tap_load       (tap_load),
        .tap_load_value (tap_load_value),
        .taps           (taps)
    );

    // ------------------------------------------------------------------
    // Tap store, framer, configuration and receiver control
    // ------------------------------------------------------------------

    kkrx_tapstore u_tapstore (
        .clk              (core_clock),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .host_request     (store_request),
        .host_write       (store_write),
        .host_word        (store_word),
        .host_write_data  (store_write_data),
        .load_request     (store_load),
        .load_set         (store_load_set),
        .host_done        (store_done),
        .host_busy        (store_busy),
        .host_read_data   (store_read_data),
        .rollback_request (rollback_request),
        .save_request     (save_request),
        .seed_load        (seed_load),
        .host_loaded      (host_loaded),
        .rollback_done    (rollback_done),
        .save_dropped     (save_dropped),
        .slot_valid       (slot_valid),
        .slot_newest      (slot_newest),
        .seed             (seed),
        .seed_carrier     (seed_carrier),
        .taps             (taps),
        .tap_load         (tap_load),
        .tap_load_value   (tap_load_value),
        .carrier_level    (carrier_level)
    );

    kkrx_framer u_framer (
        .clk            (core_clock),
        .rst_n          (core_reset_n),
        .soft_valid     (soft_valid),
        .soft_values    (soft_data),
        .symbols_enable (symbols_enable),
        .y_turn         (y_turn),
        .reply_valid    (reply_valid),
        .reply_type     (reply_type),
        .reply_field    (reply_field),
        .sym_data       (sym_data),
        .sym_valid      (sym_valid),
        .sym_type       (sym_type)
    );

    kkrx_config u_config (
        .clk               (core_clock),
        .rst_n             (core_reset_n),
        .cfg_data          (cfg_data),
        .cfg_valid         (cfg_valid),
        .cfg_ready         (cfg_ready),
        .reply_valid       (reply_valid),
        .reply_type        (reply_type),
        .reply_field       (reply_field),
        .rollback_enable   (rollback_enable),
        .restart_request   (restart_request),
        .y_turn            (y_turn),
        .step_acquire      (step_acquire),
        .step_lock         (step_lock),
        .adapt             (adapt),
        .acquire_timeout   (acquire_timeout),
        .save_interval     (save_interval),
        .lock_limit        (lock_limit),
        .unlock_limit      (unlock_limit),
        .miss_distance     (miss_distance),
        .watermark_clear   (watermark_clear),
        .state             (state),
        .locked            (lock),
        .carrier_ok        (carrier_ok),
        .lane_running      (lane_running),
        .slot_valid        (slot_valid),
        .slot_newest       (slot_newest),
        .lane_restart      (lane_restart),
        .lane_empty        (lane_empty),
        .lane_full         (lane_full),
        .misalign          (misalign),
        .lock_lost         (lock_lost),
        .rollback_done     (rollback_done),
        .timeout_event     (timeout_event),
        .save_dropped      (save_dropped),
        .occupancy_current (occupancy_current),
        .occupancy_minimum (occupancy_minimum),
        .occupancy_maximum (occupancy_maximum),
        .deskew            (lane_delay),
        .carrier_level     (carrier_level),
        .taps              (taps),
        .capture_start     (capture_start),
        .capture_read      (capture_read),
        .capture_lane      (capture_lane),
        .capture_address   (capture_address),
        .capture_read_done (capture_read_done),
        .capture_read_data (capture_read_data),
        .capture_busy      (capture_busy),
        .capture_done      (capture_done),
        .store_request     (store_request),
        .store_write       (store_write),
        .store_word        (store_word),
        .store_write_data  (store_write_data),
        .store_load        (store_load),
        .store_load_set    (store_load_set),
        .store_done        (store_done),
        .store_busy        (store_busy),
        .store_read_data   (store_read_data)
    );

    kkrx_rx_control u_control (
        .clk              (core_clock),
        .rst_n            (core_reset_n),
        .lane_running     (lane_running),
        .lane_restart     (lane_restart),
        .aligned          (aligned),
        .misalign         (misalign),
        .align_start      (align_start),
        .carrier_ok       (carrier_ok),
        .seed_valid       (seed_valid),
        .estimate_start   (estimate_start),
        .estimator_enable (estimator_enable),
        .seed_load        (seed_load),
        .locked           (lock),
        .lock_lost        (lock_lost),
        .lock_checked     (lock_checked),
        .err_mode         (err_mode),
        .adapt_enable     (adapt_enable),
        .step_shift       (step_shift),
        .symbols_enable   (symbols_enable),
        .slot_valid       (slot_valid),
        .slot_newest      (slot_newest),
        .host_loaded      (host_loaded),
        .tap_load         (tap_load),
        .rollback_request (rollback_request),
        .save_request     (save_request),
        .rollback_enable  (rollback_enable),
        .restart_request  (restart_request),
        .adapt            (adapt),
        .step_acquire     (step_acquire),
        .step_lock        (step_lock),
        .acquire_timeout  (acquire_timeout),
        .save_interval    (save_interval),
        .state            (state),
        .timeout_event    (timeout_event)
    );

endmodule
