// Core status snapshot and strobe indication for the ring domain.
// The ring keeps asking for a snapshot, and the core captures its status
// only when it raises the acknowledgement, so the ring samples the snapshot
// while it cannot change. A second handshake lets the ring wait for the
// next station strobe seen by the core.

module status_sync (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    output logic [42:0] status_ring,
    input  logic        strobe_watch,
    output logic        strobe_seen_ring,

    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [42:0] status_core,
    input  logic        strobe
);

    logic        snapshot_request;
    logic        snapshot_acknowledge_ring;
    logic        snapshot_request_core;
    logic        snapshot_acknowledge;
    logic [42:0] snapshot;
    logic        core_running_ring;

    // Core reset seen by the ring
    // A core reset can hold the handshake for its whole length, so the ring
    // clears its copy of the status while the core is in reset.
    sync_cell u_core_running_sync (
        .clk   (ring_clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (core_running_ring)
    );

    // Ring side: snapshot request

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            snapshot_request <= 1'b0;
            status_ring      <= '0;
        end else if (!core_running_ring) begin
            status_ring      <= '0;
        end else if (snapshot_request && snapshot_acknowledge_ring) begin
            snapshot_request <= 1'b0;
            status_ring      <= snapshot;
        end else if (!snapshot_request && !snapshot_acknowledge_ring) begin
            snapshot_request <= 1'b1;
        end
    end

    sync_cell u_snapshot_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (snapshot_acknowledge),
        .q     (snapshot_acknowledge_ring)
    );

    // Core side: snapshot capture

    sync_cell u_snapshot_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (snapshot_request),
        .q     (snapshot_request_core)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            snapshot_acknowledge <= 1'b0;
            snapshot             <= '0;
        end else begin
            snapshot_acknowledge <= snapshot_request_core;
            if (snapshot_request_core && !snapshot_acknowledge) begin
                snapshot <= status_core;
            end
        end
    end

    // Strobe indication
    logic watch_core;
    logic strobe_seen;

    sync_cell u_watch_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (strobe_watch),
        .q     (watch_core)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            strobe_seen <= 1'b0;
        end else if (!watch_core) begin
            strobe_seen <= 1'b0;
        end else if (strobe) begin
            strobe_seen <= 1'b1;
        end
    end

    sync_cell u_strobe_seen_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (strobe_seen),
        .q     (strobe_seen_ring)
    );

endmodule
