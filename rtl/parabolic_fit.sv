// Three-point peak fit on one axis.
// On start we form D = 2p - m- - m+ and the magnitude of m+ - m-, then a
// restoring divider takes eight cycles for the quotient 128 |m+ - m-| / D,
// which cannot exceed 128 because p is the largest magnitude of the grid.
// The sign is applied when the last quotient bit is in, so the offset
// truncates towards zero. The flat flag follows D = 0 on an edge too.

module parabolic_fit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [15:0] peak,
    input  logic [15:0] lower,
    input  logic [15:0] upper,
    input  logic        at_edge,
    output logic [8:0]  offset,
    output logic        flat
);

    logic [17:0] denominator;
    logic [16:0] difference;
    logic [16:0] numerator;

    assign denominator = {1'b0, peak, 1'b0} - {2'b00, lower} - {2'b00, upper};
    assign difference = {1'b0, upper} - {1'b0, lower};
    assign numerator = difference[16] ? -difference : difference;

    logic [16:0] divisor;
    logic [17:0] remainder;
    logic [7:0]  quotient;
    logic [3:0]  steps;
    logic        negative;
    logic        busy;
    logic [17:0] trial;
    logic        fits;

    assign trial = remainder - {1'b0, divisor};
    assign fits = !trial[17];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divisor <= '0;
            remainder <= '0;
            quotient <= '0;
            steps <= '0;
            negative <= 1'b0;
            busy <= 1'b0;
            offset <= '0;
            flat <= 1'b0;
        end else if (start) begin
            divisor <= denominator[16:0];
            remainder <= {1'b0, numerator};
            quotient <= '0;
            steps <= '0;
            negative <= difference[16];
            busy <= !at_edge && denominator != 18'd0;
            offset <= '0;
            flat <= denominator == 18'd0;
        end else if (busy) begin
            quotient <= {quotient[6:0], fits};
            if (fits) begin
                remainder <= {trial[16:0], 1'b0};
            end else begin
                remainder <= {remainder[16:0], 1'b0};
            end
            steps <= steps + 4'd1;
            if (steps == 4'd7) begin
                busy <= 1'b0;
            end
        end else if (steps == 4'd8) begin
            offset <= negative ? -{1'b0, quotient} : {1'b0, quotient};
            steps <= '0;
        end
    end

endmodule
