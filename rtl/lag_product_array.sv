// Complex lag products, 32-word pre-accumulators and frame hold registers.
// Each cell (l, r) sums the four products of a word, adds the sum into a
// 13-bit pre-accumulator that restarts on the first word of every frame,
// and copies the finished frame into its hold register, which the
// accumulator lane of its bank reads during the next frame. The array is
// split into four lag groups, each fed by its own copies of the taps.

module lag_product_array #(
    parameter int LAGS = 24
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_enable,
    input  logic [4*12-1:0]               rotated_i_0,
    input  logic [4*12-1:0]               rotated_q_0,
    input  logic [4*12-1:0]               rotated_i_1,
    input  logic [4*12-1:0]               rotated_q_1,
    input  logic [4*((LAGS+3)/4+3)*3-1:0] group_taps,
    input  logic [3:0]                    group_frame_first,
    output logic [LAGS*2*26-1:0]          frame_sum
);

    localparam int G    = (LAGS + 3) / 4;
    localparam int TAPS = G + 3;

    // Product of two coded samples, 0, +-1, +-4 or +-16
    function automatic logic signed [7:0] product(input logic [2:0] x, input logic [2:0] y);
        logic [7:0] magnitude;
        case ({x[0], y[0]})
            2'b00:   magnitude = 8'd1;
            2'b11:   magnitude = 8'd16;
            default: magnitude = 8'd4;
        endcase
        if (!(x[2] && y[2])) begin
            product = 8'sd0;
        end else if (x[1] ^ y[1]) begin
            product = -$signed(magnitude);
        end else begin
            product = $signed(magnitude);
        end
    endfunction

    for (genvar g = 0; g < 4; g++) begin : g_group
        logic [TAPS*3-1:0] taps;
        logic [23:0]       rotated [2];
        logic              hold_clk;

        assign taps       = group_taps[g*TAPS*3 +: TAPS*3];
        assign rotated[0] = {rotated_q_0[12*g +: 12], rotated_i_0[12*g +: 12]};
        assign rotated[1] = {rotated_q_1[12*g +: 12], rotated_i_1[12*g +: 12]};

        // Hold registers load once per frame
        // The gate enable is registered in the same stage as the lag copies,
        // so the hold takes the accumulator while it still holds the frame.
        logic hold_load;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                hold_load <= 1'b0;
            end else begin
                hold_load <= group_frame_first[g];
            end
        end

        clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (hold_load),
            .scan_enable (scan_enable),
            .gated_clk   (hold_clk)
        );

        for (genvar local_lag = 0; local_lag < G; local_lag++) begin : g_lag
            if (g * G + local_lag < LAGS) begin : g_used
                localparam int LAG = g * G + local_lag;

                // One frame flag copy per lag keeps the fanout small
                logic frame_first;

                (* keep *)
                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        frame_first <= 1'b0;
                    end else begin
                        frame_first <= group_frame_first[g];
                    end
                end

                for (genvar r = 0; r < 2; r++) begin : g_rate
                    logic signed [7:0]  word_i;
                    logic signed [7:0]  word_q;
                    logic signed [7:0]  sum_i;
                    logic signed [7:0]  sum_q;
                    logic signed [12:0] accumulator_i;
                    logic signed [12:0] accumulator_q;
                    logic signed [12:0] hold_i;
                    logic signed [12:0] hold_q;

                    // Word products
                    always_comb begin
                        sum_i = 8'sd0;
                        sum_q = 8'sd0;
                        for (int k = 0; k < 4; k++) begin
                            sum_i = sum_i + product(rotated[r][3*k +: 3], taps[3*(3-k+local_lag) +: 3]);
                            sum_q = sum_q + product(rotated[r][12+3*k +: 3], taps[3*(3-k+local_lag) +: 3]);
                        end
                    end

                    always_ff @(posedge clk or negedge rst_n) begin
                        if (!rst_n) begin
                            word_i <= '0;
                            word_q <= '0;
                        end else begin
                            word_i <= sum_i;
                            word_q <= sum_q;
                        end
                    end

                    // Frame pre-accumulator
                    always_ff @(posedge clk or negedge rst_n) begin
                        if (!rst_n) begin
                            accumulator_i <= '0;
                            accumulator_q <= '0;
                        end else if (frame_first) begin
                            accumulator_i <= 13'(word_i);
                            accumulator_q <= 13'(word_q);
                        end else begin
                            accumulator_i <= accumulator_i + 13'(word_i);
                            accumulator_q <= accumulator_q + 13'(word_q);
                        end
                    end

                    // Frame hold
                    always_ff @(posedge hold_clk or negedge rst_n) begin
                        if (!rst_n) begin
                            hold_i <= '0;
                            hold_q <= '0;
                        end else begin
                            hold_i <= accumulator_i;
                            hold_q <= accumulator_q;
                        end
                    end

                    assign frame_sum[(2*LAG+r)*26 +: 26] = {hold_q, hold_i};
                end
            end
        end
    end

endmodule
