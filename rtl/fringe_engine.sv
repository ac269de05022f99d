// Fringe search engine top level

module fringe_engine #(
    parameter int LAGS = 24
) (
    input  logic        core_clk,
    input  logic        ring_clk,
    input  logic        core_rst_n,
    input  logic        ring_rst_n,

    input  logic [15:0] station_sample,
    input  logic        station_valid,
    input  logic        station_strobe,
    output logic        station_lock,
    output logic        station_slip,

    output logic [63:0] result_data,
    output logic        result_valid,
    input  logic        result_ready,

    input  logic [7:0]  ring_in,
    output logic [7:0]  ring_out,

    input  logic        scan_enable,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        scan_ring_in,
    output logic        scan_ring_out
);

    localparam int G    = (LAGS + 3) / 4;
    localparam int TAPS = G + 3;

    // Scan chains are stitched by the flow
    assign scan_out      = 8'd0;
    assign scan_ring_out = 1'b0;

    // Resets
    logic core_rst_sync_n;
    logic ring_rst_sync_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_sync_n)
    );

    // Station interface
    logic        period_start;
    logic        plane_restart;
    logic        new_plane;
    logic [14:0] closing_valid_count;
    logic        closing_slip;
    logic [7:0]  word_a;
    logic [7:0]  word_b;
    logic        word_valid;
    logic        word_frame_first;
    logic        word_plane_start;
    logic        strobe_seen;
    logic        acquired;
    logic        restart_waiting;
    logic [7:0]  fault_count;
    logic        restart_request;

    station_interface u_station (
        .clk                 (core_clk),
        .rst_n               (core_rst_sync_n),
        .station_sample      (station_sample),
        .station_valid       (station_valid),
        .station_strobe      (station_strobe),
        .station_lock        (station_lock),
        .station_slip        (station_slip),
        .new_plane           (new_plane),
        .restart_request     (restart_request),
        .period_start        (period_start),
        .plane_restart       (plane_restart),
        .closing_valid_count (closing_valid_count),
        .closing_slip        (closing_slip),
        .word_a              (word_a),
        .word_b              (word_b),
        .word_valid          (word_valid),
        .word_frame_first    (word_frame_first),
        .word_plane_start    (word_plane_start),
        .strobe_seen         (strobe_seen),
        .acquired            (acquired),
        .restart_waiting     (restart_waiting),
        .fault_count         (fault_count)
    );

    // Active settings
    logic [31:0] active_step_0;
    logic [31:0] active_step_1;
    logic [15:0] active_peak_threshold;
    logic [15:0] active_valid_threshold;
    logic [7:0]  active_settings_count;

    // Rotators
    logic [47:0] rotated_i_0;
    logic [47:0] rotated_q_0;
    logic [47:0] rotated_i_1;
    logic [47:0] rotated_q_1;

    fringe_rotator u_rotator_0 (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .step        (active_step_0),
        .plane_start (word_plane_start),
        .word_a      (word_a),
        .word_valid  (word_valid),
        .rotated_i   (rotated_i_0),
        .rotated_q   (rotated_q_0)
    );

    fringe_rotator u_rotator_1 (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .step        (active_step_1),
        .plane_start (word_plane_start),
        .word_a      (word_a),
        .word_valid  (word_valid),
        .rotated_i   (rotated_i_1),
        .rotated_q   (rotated_q_1)
    );

    // Lag line and product array
    logic [4*TAPS*3-1:0]   group_taps;
    logic [3:0]            group_frame_first;
    logic [LAGS*2*26-1:0]  frame_sum;

    lag_delay_line #(
        .LAGS (LAGS)
    ) u_lag_line (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .word_b            (word_b),
        .word_valid        (word_valid),
        .word_frame_first  (word_frame_first),
        .group_taps        (group_taps),
        .group_frame_first (group_frame_first)
    );

    lag_product_array #(
        .LAGS (LAGS)
    ) u_product_array (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .scan_enable       (scan_enable),
        .rotated_i_0       (rotated_i_0),
        .rotated_q_0       (rotated_q_0),
        .rotated_i_1       (rotated_i_1),
        .rotated_q_1       (rotated_q_1),
        .group_taps        (group_taps),
        .group_frame_first (group_frame_first),
        .frame_sum         (frame_sum)
    );

    // Plane control
    logic [7:0]  lane_saturated;
    logic [15:0] plane_sequence;
    logic        lane_read;
    logic [3:0]  lane_cell;
    logic [4:0]  lane_period;
    logic        lane_plane;
    logic        lane_overwrite;
    logic        drain_plane;
    logic        drain_clock_enable;
    logic        drain_read;
    logic [8:0]  drain_address;
    logic        drain_top;
    logic        drain_bottom;
    logic        drain_magnitude;
    logic [3:0]  drain_twiddle;
    logic        drain_first_stage;
    logic        neighbour_request;
    logic [1:0]  neighbour_index;
    logic        report_done;
    logic [15:0] report_sequence;
    logic [7:0]  report_settings_count;
    logic [15:0] report_peak_threshold;
    logic [15:0] report_valid_threshold;
    logic [14:0] report_valid_count;
    logic        report_slip;
    logic        report_saturated;

    plane_control #(
        .LAGS (LAGS)
    ) u_plane_control (
        .clk                    (core_clk),
        .rst_n                  (core_rst_sync_n),
        .period_start           (period_start),
        .plane_restart          (plane_restart),
        .active_peak_threshold  (active_peak_threshold),
        .active_valid_threshold (active_valid_threshold),
        .active_settings_count  (active_settings_count),
        .closing_valid_count    (closing_valid_count),
        .closing_slip           (closing_slip),
        .lane_saturated         (lane_saturated),
        .new_plane              (new_plane),
        .plane_sequence         (plane_sequence),
        .lane_read              (lane_read),
        .lane_cell              (lane_cell),
        .lane_period            (lane_period),
        .lane_plane             (lane_plane),
        .lane_overwrite         (lane_overwrite),
        .drain_plane            (drain_plane),
        .drain_clock_enable     (drain_clock_enable),
        .drain_read             (drain_read),
        .drain_address          (drain_address),
        .drain_top              (drain_top),
        .drain_bottom           (drain_bottom),
        .drain_magnitude        (drain_magnitude),
        .drain_twiddle          (drain_twiddle),
        .drain_first_stage      (drain_first_stage),
        .neighbour_request      (neighbour_request),
        .neighbour_index        (neighbour_index),
        .report_done            (report_done),
        .report_sequence        (report_sequence),
        .report_settings_count  (report_settings_count),
        .report_peak_threshold  (report_peak_threshold),
        .report_valid_threshold (report_valid_threshold),
        .report_valid_count     (report_valid_count),
        .report_slip            (report_slip),
        .report_saturated       (report_saturated)
    );

    // Banks
    logic [3:0]  neighbour_read;
    logic [8:0]  neighbour_address;
    logic [3:0]  magnitude_valid;
    logic [63:0] magnitude;

    for (genvar b = 0; b < 4; b++) begin : u_bank
        bank #(
            .LAGS (LAGS),
            .BANK (b)
        ) u_bank (
            .clk                (core_clk),
            .rst_n              (core_rst_sync_n),
            .scan_enable        (scan_enable),
            .frame_sum          (frame_sum),
            .lane_read          (lane_read),
            .lane_cell          (lane_cell),
            .lane_period        (lane_period),
            .lane_plane         (lane_plane),
            .lane_overwrite     (lane_overwrite),
            .drain_plane        (drain_plane),
            .drain_clock_enable (drain_clock_enable),
            .drain_read         (drain_read),
            .drain_address      (drain_address),
            .drain_top          (drain_top),
            .drain_bottom       (drain_bottom),
            .drain_magnitude    (drain_magnitude),
            .drain_twiddle      (drain_twiddle),
            .drain_first_stage  (drain_first_stage),
            .neighbour_read     (neighbour_read[b]),
            .neighbour_address  (neighbour_address),
            .lane_saturated     (lane_saturated[2*b +: 2]),
            .magnitude_valid    (magnitude_valid[b]),
            .magnitude          (magnitude[16*b +: 16])
        );
    end

    // Peak search and report
    logic [255:0] report_beats;

    peak_search #(
        .LAGS (LAGS)
    ) u_peak_search (
        .clk                    (core_clk),
        .rst_n                  (core_rst_sync_n),
        .scan_enable            (scan_enable),
        .drain_clock_enable     (drain_clock_enable),
        .drain_read             (drain_read),
        .drain_magnitude        (drain_magnitude),
        .drain_address          (drain_address),
        .neighbour_request      (neighbour_request),
        .neighbour_index        (neighbour_index),
        .neighbour_read         (neighbour_read),
        .neighbour_address      (neighbour_address),
        .magnitude_valid        (magnitude_valid),
        .magnitude              (magnitude),
        .report_sequence        (report_sequence),
        .report_settings_count  (report_settings_count),
        .report_peak_threshold  (report_peak_threshold),
        .report_valid_threshold (report_valid_threshold),
        .report_valid_count     (report_valid_count),
        .report_slip            (report_slip),
        .report_saturated       (report_saturated),
        .report_beats           (report_beats)
    );

    logic [7:0] drops_since_reset;

    result_stream u_result_stream (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .scan_enable       (scan_enable),
        .report_done       (report_done),
        .report_beats      (report_beats),
        .result_data       (result_data),
        .result_valid      (result_valid),
        .result_ready      (result_ready),
        .drops_since_reset (drops_since_reset)
    );

    // Register ring
    logic [95:0] staging;
    logic        apply;
    logic        restart;
    logic [7:0]  held_count;
    logic        transfer_busy;
    logic [42:0] status_ring;
    logic [42:0] status_core;
    logic        strobe_watch;
    logic        strobe_seen_ring;

    ring_interface #(
        .LAGS (LAGS)
    ) u_ring (
        .clk           (ring_clk),
        .rst_n         (ring_rst_sync_n),
        .ring_in       (ring_in),
        .ring_out      (ring_out),
        .staging       (staging),
        .apply         (apply),
        .restart       (restart),
        .held_count    (held_count),
        .transfer_busy (transfer_busy),
        .status        (status_ring),
        .strobe_watch  (strobe_watch),
        .strobe_seen   (strobe_seen_ring)
    );

    config_sync u_config_sync (
        .ring_clk               (ring_clk),
        .ring_rst_n             (ring_rst_sync_n),
        .staging                (staging),
        .apply                  (apply),
        .restart                (restart),
        .held_count             (held_count),
        .transfer_busy          (transfer_busy),
        .core_clk               (core_clk),
        .core_rst_n             (core_rst_sync_n),
        .scan_enable            (scan_enable),
        .new_plane              (new_plane),
        .active_step_0          (active_step_0),
        .active_step_1          (active_step_1),
        .active_peak_threshold  (active_peak_threshold),
        .active_valid_threshold (active_valid_threshold),
        .active_settings_count  (active_settings_count),
        .restart_request        (restart_request)
    );

    assign status_core = {drops_since_reset, fault_count, plane_sequence, active_settings_count, restart_waiting, acquired, station_lock};

    status_sync u_status_sync (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_sync_n),
        .status_ring      (status_ring),
        .strobe_watch     (strobe_watch),
        .strobe_seen_ring (strobe_seen_ring),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_sync_n),
        .status_core      (status_core),
        .strobe           (strobe_seen)
    );

endmodule
