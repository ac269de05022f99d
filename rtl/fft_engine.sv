// Butterfly and magnitude datapath of one bank, on the gated drain clock.
// The top word x of a butterfly arrives one cycle before the bottom word y.
// We multiply x by the twiddle as soon as it arrives and y in the next
// cycle on the same four multipliers, so the difference (x - y) W is formed
// as x W - y W in the cycle that loads the write register. The sum goes out
// one cycle after y arrives. Peak search reads take the magnitude path.

module fft_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] word,
    input  logic [3:0]  twiddle,
    input  logic        first_stage,
    output logic [31:0] sum_word,
    output logic [31:0] difference_word,
    output logic [15:0] magnitude
);

    // Twiddle table, W[e] scaled by 2^14
    logic signed [15:0] twiddle_re;
    logic signed [15:0] twiddle_im;
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;

    always_comb begin
        case (twiddle)
            4'd0:    begin twiddle_re = 16'sd16384;  twiddle_im = 16'sd0;      end
            4'd1:    begin twiddle_re = 16'sd16069;  twiddle_im = -16'sd3196;  end
            4'd2:    begin twiddle_re = 16'sd15137;  twiddle_im = -16'sd6270;  end
            4'd3:    begin twiddle_re = 16'sd13623;  twiddle_im = -16'sd9102;  end
            4'd4:    begin twiddle_re = 16'sd11585;  twiddle_im = -16'sd11585; end
            4'd5:    begin twiddle_re = 16'sd9102;   twiddle_im = -16'sd13623; end
            4'd6:    begin twiddle_re = 16'sd6270;   twiddle_im = -16'sd15137; end
            4'd7:    begin twiddle_re = 16'sd3196;   twiddle_im = -16'sd16069; end
            4'd8:    begin twiddle_re = 16'sd0;      twiddle_im = -16'sd16384; end
            4'd9:    begin twiddle_re = -16'sd3196;  twiddle_im = -16'sd16069; end
            4'd10:   begin twiddle_re = -16'sd6270;  twiddle_im = -16'sd15137; end
            4'd11:   begin twiddle_re = -16'sd9102;  twiddle_im = -16'sd13623; end
            4'd12:   begin twiddle_re = -16'sd11585; twiddle_im = -16'sd11585; end
            4'd13:   begin twiddle_re = -16'sd13623; twiddle_im = -16'sd9102;  end
            4'd14:   begin twiddle_re = -16'sd15137; twiddle_im = -16'sd6270;  end
            default: begin twiddle_re = -16'sd16069; twiddle_im = -16'sd3196;  end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_re <= '0;
            w_im <= '0;
        end else begin
            w_re <= twiddle_re;
            w_im <= twiddle_im;
        end
    end

    // Word components
    logic signed [15:0] word_re;
    logic signed [15:0] word_im;
    logic signed [15:0] top_re;
    logic signed [15:0] top_im;

    assign word_re = signed'(word[15:0]);
    assign word_im = signed'(word[31:16]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            top_re <= '0;
            top_im <= '0;
        end else begin
            top_re <= word_re;
            top_im <= word_im;
        end
    end

    // Sum
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;

    assign sum_re = 17'(top_re) + 17'(word_re);
    assign sum_im = 17'(top_im) + 17'(word_im);
    assign sum_word[15:0] = first_stage ? {sum_re[16], sum_re[16:2]} : sum_re[16:1];
    assign sum_word[31:16] = first_stage ? {sum_im[16], sum_im[16:2]} : sum_im[16:1];

    // Products of the word with the twiddle
    logic signed [31:0] product_rr;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_ri;
    logic signed [31:0] product_ir;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_rr <= '0;
            product_ii <= '0;
            product_ri <= '0;
            product_ir <= '0;
        end else begin
            product_rr <= word_re * w_re;
            product_ii <= word_im * w_im;
            product_ri <= word_re * w_im;
            product_ir <= word_im * w_re;
        end
    end

    // Top times twiddle, held for one cycle
    // The twiddled difference fits 16 bits after its shift, so its full value
    // fits 32 bits and we keep every sum modulo 2^32.
    logic signed [31:0] top_product_re;
    logic signed [31:0] top_product_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            top_product_re <= '0;
            top_product_im <= '0;
        end else begin
            top_product_re <= product_rr - product_ii;
            top_product_im <= product_ri + product_ir;
        end
    end

    // Twiddled difference
    logic signed [31:0] difference_re;
    logic signed [31:0] difference_im;

    assign difference_re = top_product_re - product_rr + product_ii;
    assign difference_im = top_product_im - product_ri - product_ir;
    assign difference_word[15:0] = first_stage ? difference_re[31:16] : difference_re[30:15];
    assign difference_word[31:16] = first_stage ? difference_im[31:16] : difference_im[30:15];

    // Magnitude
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

    assign larger = absolute_re > absolute_im ? absolute_re : absolute_im;
    assign smaller = absolute_re > absolute_im ? absolute_im : absolute_re;

endmodule
