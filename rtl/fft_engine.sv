// Butterfly and magnitude datapath of one bank, on the gated drain clock.
// The top word x of a butterfly is held when it leaves the plane mux, and
// the bottom word y is subtracted from it in its own mux cycle. The
// difference d is then multiplied by the twiddle in two passes through one
// pair of product-sum units, the low twiddle byte first and the high byte
// second, so the twiddled difference is ready in the cycle that loads the
// write register. Peak search reads take the magnitude path.

module fft_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] mux_word,
    input  logic [31:0] word,
    input  logic [3:0]  twiddle_low,
    input  logic [3:0]  twiddle_high,
    input  logic        high_pass,
    input  logic        first_stage,
    output logic [31:0] sum_word,
    output logic [31:0] difference_word,
    output logic [15:0] magnitude
);

    // Twiddle table, W[e] scaled by 2^14
    function automatic logic [31:0] twiddle_table(input logic [3:0] index);
        case (index)
            4'd0:    return {16'sd0,      16'sd16384};
            4'd1:    return {-16'sd3196,  16'sd16069};
            4'd2:    return {-16'sd6270,  16'sd15137};
            4'd3:    return {-16'sd9102,  16'sd13623};
            4'd4:    return {-16'sd11585, 16'sd11585};
            4'd5:    return {-16'sd13623, 16'sd9102};
            4'd6:    return {-16'sd15137, 16'sd6270};
            4'd7:    return {-16'sd16069, 16'sd3196};
            4'd8:    return {-16'sd16384, 16'sd0};
            4'd9:    return {-16'sd16069, -16'sd3196};
            4'd10:   return {-16'sd15137, -16'sd6270};
            4'd11:   return {-16'sd13623, -16'sd9102};
            4'd12:   return {-16'sd11585, -16'sd11585};
            4'd13:   return {-16'sd9102,  -16'sd13623};
            4'd14:   return {-16'sd6270,  -16'sd15137};
            default: return {-16'sd3196,  -16'sd16069};
        endcase
    endfunction

    // Twiddle byte for each pass
    // A component is split as 256 high + low with the low byte unsigned. The
    // low pass loads in the cycle of the bottom word's plane mux and the
    // high pass one cycle later.
    logic [31:0]       low_entry;
    logic [31:0]       high_entry;
    logic signed [15:0] negated_im;
    logic signed [8:0] w_re;
    logic signed [8:0] w_im;
    logic signed [8:0] w_negated_im;

    assign low_entry = twiddle_table(twiddle_low);
    assign high_entry = twiddle_table(twiddle_high);
    assign negated_im = -signed'(high_entry[31:16]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_re <= '0;
            w_im <= '0;
            w_negated_im <= '0;
        end else if (high_pass) begin
            w_re <= 9'(signed'(high_entry[15:8]));
            w_im <= 9'(signed'(high_entry[31:24]));
            w_negated_im <= 9'(signed'(negated_im[15:8]));
        end else begin
            w_re <= {1'b0, low_entry[7:0]};
            w_im <= {1'b0, low_entry[23:16]};
            w_negated_im <= {1'b0, 8'(-low_entry[23:16])};
        end
    end

    // Sum and difference in the bottom word's mux cycle
    // The difference is held through the high pass, which is also the mux
    // cycle of the next top word.
    logic signed [15:0] mux_re;
    logic signed [15:0] mux_im;
    logic signed [15:0] top_re;
    logic signed [15:0] top_im;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic signed [16:0] difference_re;
    logic signed [16:0] difference_im;

    assign mux_re = signed'(mux_word[15:0]);
    assign mux_im = signed'(mux_word[31:16]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            top_re <= '0;
            top_im <= '0;
            sum_re <= '0;
            sum_im <= '0;
            difference_re <= '0;
            difference_im <= '0;
        end else begin
            top_re <= mux_re;
            top_im <= mux_im;
            sum_re <= 17'(top_re) + 17'(mux_re);
            sum_im <= 17'(top_im) + 17'(mux_im);
            if (!high_pass) begin
                difference_re <= 17'(top_re) - 17'(mux_re);
                difference_im <= 17'(top_im) - 17'(mux_im);
            end
        end
    end

    assign sum_word[15:0] = first_stage ? {sum_re[16], sum_re[16:2]} : sum_re[16:1];
    assign sum_word[31:16] = first_stage ? {sum_im[16], sum_im[16:2]} : sum_im[16:1];

    // Twiddled difference in two passes
    // The high pass adds the low pass result shifted down by 8. The bits
    // dropped there are below every bit that the final shift keeps, so the
    // result equals ((x - y) W) >>> (14 + sh) exactly.
    logic signed [27:0] low_re;
    logic signed [27:0] low_im;
    logic signed [27:0] carry_re;
    logic signed [27:0] carry_im;
    logic signed [27:0] pass_re;
    logic signed [27:0] pass_im;
    logic               high_pass_q;

    assign carry_re = high_pass_q ? low_re >>> 8 : 28'sd0;
    assign carry_im = high_pass_q ? low_im >>> 8 : 28'sd0;
    assign pass_re = difference_re * w_re + difference_im * w_negated_im + carry_re;
    assign pass_im = difference_re * w_im + difference_im * w_re + carry_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_pass_q <= 1'b0;
            low_re <= '0;
            low_im <= '0;
        end else begin
            high_pass_q <= high_pass;
            low_re <= pass_re;
            low_im <= pass_im;
        end
    end

    assign difference_word[15:0] = first_stage ? pass_re[23:8] : pass_re[22:7];
    assign difference_word[31:16] = first_stage ? pass_im[23:8] : pass_im[22:7];

    // Magnitude
    logic signed [15:0] word_re;
    logic signed [15:0] word_im;
    logic [15:0] absolute_re;
    logic [15:0] absolute_im;
    logic [15:0] larger;
    logic [15:0] smaller;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            absolute_re <= '0;
            absolute_im <= '0;
            magnitude <= '0;
        end else begin
            absolute_re <= word_re[15] ? 16'(-word_re) : word_re;
            absolute_im <= word_im[15] ? 16'(-word_im) : word_im;
            magnitude <= larger + {1'b0, smaller[15:1]};
        end
    end

    assign word_re = signed'(word[15:0]);
    assign word_im = signed'(word[31:16]);
    assign larger = absolute_re > absolute_im ? absolute_re : absolute_im;
    assign smaller = absolute_re > absolute_im ? absolute_im : absolute_re;

endmodule
