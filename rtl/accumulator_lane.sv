// Saturating I/Q read-modify-write lane of one bank.
// The frame sum of the slot's cell is selected in the plane mux cycle, added
// to the read word (or taken alone on the first flush of a period) in the
// next cycle, and saturated to 16 bits in the cycle that loads the bank's
// write register.

module accumulator_lane #(
    parameter int CELLS = 14
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [CELLS*26-1:0]   frame_sum,
    input  logic [3:0]            select_cell,
    input  logic [31:0]           word,
    input  logic                  overwrite,
    output logic [31:0]           result,
    output logic                  saturated
);

    // Frame sum select
    logic [25:0] selected_sum;
    logic [25:0] sum_q;

    always_comb begin
        selected_sum = '0;
        for (int c = 0; c < CELLS; c++) begin
            if (select_cell == 4'(c)) begin
                selected_sum = frame_sum[26*c +: 26];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q <= '0;
        end else begin
            sum_q <= selected_sum;
        end
    end

    // Add
    logic signed [16:0] total_i;
    logic signed [16:0] total_q;
    logic signed [16:0] addend_i;
    logic signed [16:0] addend_q;
    logic signed [16:0] frame_i;
    logic signed [16:0] frame_q;

    assign frame_i = 17'(signed'(sum_q[12:0]));
    assign frame_q = 17'(signed'(sum_q[25:13]));
    assign addend_i = overwrite ? 17'sd0 : 17'(signed'(word[15:0]));
    assign addend_q = overwrite ? 17'sd0 : 17'(signed'(word[31:16]));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_i <= '0;
            total_q <= '0;
        end else begin
            total_i <= addend_i + frame_i;
            total_q <= addend_q + frame_q;
        end
    end

    // Saturate
    logic high_i;
    logic high_q;
    logic low_i;
    logic low_q;

    assign high_i = !total_i[16] && total_i[15];
    assign low_i = total_i[16] && !total_i[15];
    assign high_q = !total_q[16] && total_q[15];
    assign low_q = total_q[16] && !total_q[15];

    always_comb begin
        if (high_i) begin
            result[15:0] = 16'h7fff;
        end else if (low_i) begin
            result[15:0] = 16'h8000;
        end else begin
            result[15:0] = total_i[15:0];
        end
        if (high_q) begin
            result[31:16] = 16'h7fff;
        end else if (low_q) begin
            result[31:16] = 16'h8000;
        end else begin
            result[31:16] = total_q[15:0];
        end
    end

    assign saturated = high_i || low_i || high_q || low_q;

endmodule
