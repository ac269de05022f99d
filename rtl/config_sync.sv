// Settings and restart crossing from the ring domain to the core domain.
// An apply copies the staging registers into the held set, which the ring
// keeps still until the core has acknowledged it in a four-phase handshake.
// The core copies the held set into its pending set and loads the active
// set from it at each new plane. Releasing either reset forces one transfer,
// so both domains agree again after a reset of one of them alone.
//
// The ring reset does not clear the held set asynchronously: the core may be
// taking it when that reset is asserted, and the core side of the handshake is
// reset only by the core reset. The held set stays still through a ring reset
// and is cleared at the first ring_clk edge after its release, the edge at
// which the forced transfer raises its request. The ring reset lasts at least
// two ring_clk cycles from assertion to that edge (its synchroniser), longer
// than a capture that the request before the reset may still start in the
// core (three core_clk cycles).

module config_sync (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [95:0] staging,
    input  logic        apply,
    input  logic        restart,
    output logic [7:0]  held_count,
    output logic        transfer_busy,

    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_enable,
    input  logic        new_plane,
    output logic [31:0] active_step_0,
    output logic [31:0] active_step_1,
    output logic [15:0] active_peak_threshold,
    output logic [15:0] active_valid_threshold,
    output logic [7:0]  active_settings_count,
    output logic        restart_request
);

    // Ring side: held set
    typedef enum logic [1:0] {
        IDLE,
        REQUEST,
        RELEASE
    } transfer_state_t;

    transfer_state_t transfer_state;
    logic [95:0]     held_set;
    logic            apply_waiting;
    logic            force_transfer;
    logic            transfer_request;
    logic            acknowledge_ring;
    logic            want_ring;
    logic            start;
    logic            acknowledge;
    logic            want;

    assign start = (transfer_state == IDLE) && !acknowledge_ring && (apply || apply_waiting || force_transfer || want_ring);

    // The synchronised ring reset one ring_clk cycle late. It has no reset of
    // its own: the reset synchroniser holds ring_rst_n low for at least two
    // edges before release, so it is 0 at the first edge after release, where
    // held_clear is 1. During the reset held_clear is 0 and the held set keeps
    // its value; held_clear does not change when the reset is asserted.
    logic ring_rst_late_n;
    logic held_clear;

    always_ff @(posedge ring_clk) begin
        ring_rst_late_n <= ring_rst_n;
    end

    assign held_clear = ring_rst_n && !ring_rst_late_n;

    always_ff @(posedge ring_clk) begin
        if (held_clear) begin
            held_set   <= '0;
            held_count <= '0;
        end else if (start && (apply || apply_waiting)) begin
            held_set   <= staging;
            held_count <= held_count + 8'd1;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            transfer_state   <= IDLE;
            apply_waiting    <= 1'b0;
            force_transfer   <= 1'b1;
            transfer_request <= 1'b0;
        end else begin
            case (transfer_state)
                IDLE: begin
                    if (start) begin
                        transfer_state   <= REQUEST;
                        transfer_request <= 1'b1;
                        force_transfer   <= 1'b0;
                        apply_waiting    <= 1'b0;
                    end
                end
                REQUEST: begin
                    if (apply) begin
                        apply_waiting <= 1'b1;
                    end
                    if (acknowledge_ring) begin
                        transfer_state   <= RELEASE;
                        transfer_request <= 1'b0;
                    end
                end
                default: begin
                    if (apply) begin
                        apply_waiting <= 1'b1;
                    end
                    if (!acknowledge_ring) begin
                        transfer_state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign transfer_busy = (transfer_state != IDLE) || apply_waiting;

    sync_cell u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_ring)
    );

    sync_cell u_want_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (want),
        .q     (want_ring)
    );

    // Core side: pending set
    logic         request_core;
    logic         take;
    logic         pending_clk;
    logic [103:0] pending_set;

    sync_cell u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (transfer_request),
        .q     (request_core)
    );

    assign take = request_core && !acknowledge;

    // The core asks for a transfer after its own reset
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            acknowledge <= 1'b0;
            want        <= 1'b1;
        end else begin
            acknowledge <= request_core;
            if (take) begin
                want <= 1'b0;
            end
        end
    end

    clock_gate u_pending_gate (
        .clk         (core_clk),
        .enable      (take),
        .scan_enable (scan_enable),
        .gated_clk   (pending_clk)
    );

    // The held set is sampled only while the request is seen high
    always_ff @(posedge pending_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending_set <= '0;
        end else begin
            pending_set <= {held_count, held_set};
        end
    end

    // Core side: active set
    logic         active_clk;
    logic [103:0] active_set;

    clock_gate u_active_gate (
        .clk         (core_clk),
        .enable      (new_plane),
        .scan_enable (scan_enable),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            active_set <= '0;
        end else begin
            active_set <= pending_set;
        end
    end

    assign active_step_0          = active_set[31:0];
    assign active_step_1          = active_set[63:32];
    assign active_peak_threshold  = active_set[79:64];
    assign active_valid_threshold = active_set[95:80];
    assign active_settings_count  = active_set[103:96];

    // Restart request
    logic restart_waiting;
    logic restart_request_ring;
    logic restart_acknowledge;
    logic restart_acknowledge_ring;
    logic restart_request_core;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            restart_waiting      <= 1'b0;
            restart_request_ring <= 1'b0;
        end else begin
            if (restart_request_ring) begin
                if (restart_acknowledge_ring) begin
                    restart_request_ring <= 1'b0;
                end
                if (restart) begin
                    restart_waiting <= 1'b1;
                end
            end else if (!restart_acknowledge_ring && (restart || restart_waiting)) begin
                restart_request_ring <= 1'b1;
                restart_waiting      <= 1'b0;
            end else if (restart) begin
                restart_waiting <= 1'b1;
            end
        end
    end

    sync_cell u_restart_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (restart_request_ring),
        .q     (restart_request_core)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            restart_acknowledge <= 1'b0;
        end else begin
            restart_acknowledge <= restart_request_core;
        end
    end

    assign restart_request = restart_request_core && !restart_acknowledge;

    sync_cell u_restart_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (restart_acknowledge),
        .q     (restart_acknowledge_ring)
    );

endmodule
