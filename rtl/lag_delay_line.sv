// Station B history of LAGS+3 samples, with one tap copy per lag group.
// A sample is coded {nonzero, negative, large}, and an invalid word enters
// as four zero samples. Entry j of the window is sample 4n+3-j of the
// newest word n, so lag l of sample k reads entry 3-k+l.

module lag_delay_line #(
    parameter int LAGS = 24
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic [7:0]                   word_b,
    input  logic                         word_valid,
    input  logic                         word_frame_first,
    output logic [4*((LAGS+3)/4+3)*3-1:0] group_taps,
    output logic [3:0]                   group_frame_first
);

    localparam int G      = (LAGS + 3) / 4;
    localparam int DEPTH  = LAGS + 3;
    localparam int TAPS   = G + 3;

    // Input codes
    logic [11:0] entry;
    logic        entry_frame_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry             <= '0;
            entry_frame_first <= 1'b0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                entry[3*(3-k) +: 3] <= word_valid ? {1'b1, word_b[2*k+1], word_b[2*k]} : 3'b000;
            end
            entry_frame_first <= word_frame_first;
        end
    end

    // History window
    logic [DEPTH*3-1:0] window;
    logic               window_frame_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window             <= '0;
            window_frame_first <= 1'b0;
        end else begin
            window             <= {window[(DEPTH-4)*3-1:0], entry};
            window_frame_first <= entry_frame_first;
        end
    end

    // Group tap copies
    for (genvar g = 0; g < 4; g++) begin : g_group
        logic [TAPS*3-1:0] taps;
        logic              frame_first;
        logic [TAPS*3-1:0]            taps_next;

        for (genvar t = 0; t < TAPS; t++) begin : g_tap
            if (g * G + t < DEPTH) begin : g_used
                assign taps_next[3*t +: 3] = window[3*(g*G+t) +: 3];
            end else begin : g_unused
                assign taps_next[3*t +: 3] = 3'b000;
            end
        end

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                taps        <= '0;
                frame_first <= 1'b0;
            end else begin
                taps        <= taps_next;
                frame_first <= window_frame_first;
            end
        end

        assign group_taps[g*TAPS*3 +: TAPS*3] = taps;
        assign group_frame_first[g]           = frame_first;
    end

endmodule
