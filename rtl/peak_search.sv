// Peak search, neighbour reads, fit and report assembly, on the gated drain
// clock. Each bank's magnitudes are compared as they arrive against a
// running maximum keyed by magnitude, then smaller lag, then smaller rate.
// The four bank maxima are then reduced in a free-running tree that settles
// long before the neighbour frame, which reads the four neighbours from
// their own banks. Both axes are fitted in parallel and the beats are wired
// straight from the result registers.

module peak_search #(
    parameter int LAGS = 24
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic         drain_clock_enable,

    input  logic         drain_read,
    input  logic         drain_magnitude,
    input  logic [8:0]   drain_address,
    input  logic         neighbour_request,
    input  logic [1:0]   neighbour_index,
    output logic [3:0]   neighbour_read,
    output logic [8:0]   neighbour_address,
    input  logic [3:0]   magnitude_valid,
    input  logic [63:0]  magnitude,

    input  logic [15:0]  report_sequence,
    input  logic [7:0]   report_settings_count,
    input  logic [15:0]  report_peak_threshold,
    input  logic [15:0]  report_valid_threshold,
    input  logic [14:0]  report_valid_count,
    input  logic         report_slip,
    input  logic         report_saturated,
    output logic [255:0] report_beats
);

    localparam int G = (LAGS + 3) / 4;

    logic drain_clk;

    clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (drain_clock_enable),
        .scan_enable (scan_enable),
        .gated_clk   (drain_clk)
    );

    // Command delay to the magnitude outputs of the banks
    // A read in slot s is commanded in s - 1 and its magnitude is valid in
    // s + 5, so commands are delayed by six cycles.
    logic [5:0] search_delay;
    logic [8:0] address_delay [6];
    logic [6:0] neighbour_delay;
    logic [1:0] index_delay [7];

    always_ff @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            search_delay <= '0;
            neighbour_delay <= '0;
            for (int i = 0; i < 6; i++) begin
                address_delay[i] <= '0;
            end
            for (int i = 0; i < 7; i++) begin
                index_delay[i] <= '0;
            end
        end else begin
            search_delay <= {search_delay[4:0], drain_read && drain_magnitude};
            neighbour_delay <= {neighbour_delay[5:0], neighbour_request};
            address_delay[0] <= drain_address;
            index_delay[0] <= neighbour_index;
            for (int i = 1; i < 6; i++) begin
                address_delay[i] <= address_delay[i-1];
            end
            for (int i = 1; i < 7; i++) begin
                index_delay[i] <= index_delay[i-1];
            end
        end
    end

    // Search key of the word in the bank output registers
    // A word at address a holds cell a[8:5] and bin bitrev(a[4:0]). Its rate
    // is twice (bin + 16) mod 32 plus the cell's trial rate, and the key
    // inverts lag and rate so that a larger key means the preferred point.
    logic [8:0]  search_address;
    logic [4:0]  search_bin;
    logic [5:0]  search_rate;
    logic [8:0]  search_position;
    logic        search_first;

    assign search_address = address_delay[5];
    assign search_bin = {search_address[0], search_address[1], search_address[2], search_address[3], search_address[4]};
    assign search_rate = {search_bin ^ 5'd16, search_address[5]};
    assign search_position = {~search_address[8:6], ~search_rate};
    assign search_first = search_address == 9'd0;

    // Running maximum per bank
    logic [24:0] best_key [4];

    always_ff @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                best_key[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (search_delay[5] && magnitude_valid[k]) begin
                    if (search_first || {magnitude[16*k +: 16], search_position} > best_key[k]) begin
                        best_key[k] <= {magnitude[16*k +: 16], search_position};
                    end
                end
            end
        end
    end

    // Reduction over the banks
    // Between equal magnitudes the lower bank holds the smaller lag.
    logic [15:0] pair_magnitude [2];
    logic [8:0]  pair_position [2];
    logic [1:0]  pair_bank [2];
    logic [15:0] peak_magnitude;
    logic [8:0]  peak_position;
    logic [1:0]  peak_bank;

    always_ff @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 2; p++) begin
                pair_magnitude[p] <= '0;
                pair_position[p] <= '0;
                pair_bank[p] <= '0;
            end
            peak_magnitude <= '0;
            peak_position <= '0;
            peak_bank <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (best_key[2*p][24:9] >= best_key[2*p+1][24:9]) begin
                    pair_magnitude[p] <= best_key[2*p][24:9];
                    pair_position[p] <= best_key[2*p][8:0];
                    pair_bank[p] <= 2'(2 * p);
                end else begin
                    pair_magnitude[p] <= best_key[2*p+1][24:9];
                    pair_position[p] <= best_key[2*p+1][8:0];
                    pair_bank[p] <= 2'(2 * p + 1);
                end
            end
            if (pair_magnitude[0] >= pair_magnitude[1]) begin
                peak_magnitude <= pair_magnitude[0];
                peak_position <= pair_position[0];
                peak_bank <= pair_bank[0];
            end else begin
                peak_magnitude <= pair_magnitude[1];
                peak_position <= pair_position[1];
                peak_bank <= pair_bank[1];
            end
        end
    end

    // Peak point and its neighbours
    logic [2:0] peak_local;
    logic [5:0] peak_rate;
    logic [4:0] peak_lag;
    logic [5:0] rate_below;
    logic [5:0] rate_above;

    assign peak_local = ~peak_position[8:6];
    assign peak_rate = ~peak_position[5:0];
    assign peak_lag = 5'(32'(peak_bank) * G + 32'(peak_local));
    assign rate_below = peak_rate - 6'd1;
    assign rate_above = peak_rate + 6'd1;

    function automatic logic [5:0] rate_field(input logic [5:0] rate);
        logic [4:0] bin;
        bin = rate[5:1] ^ 5'd16;
        return {rate[0], bin[0], bin[1], bin[2], bin[3], bin[4]};
    endfunction

    logic [4:0] lag;
    logic [5:0] rate;
    logic [3:0] present;
    logic [1:0] target_bank [4];
    logic [8:0] target_address [4];

    always_ff @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            lag <= '0;
            rate <= '0;
            present <= '0;
            for (int n = 0; n < 4; n++) begin
                target_bank[n] <= '0;
                target_address[n] <= '0;
            end
        end else begin
            lag <= peak_lag;
            rate <= peak_rate;

            present[0] <= peak_lag != 5'd0;
            if (peak_local == 3'd0) begin
                target_bank[0] <= peak_bank - 2'd1;
                target_address[0] <= {3'(G - 1), rate_field(peak_rate)};
            end else begin
                target_bank[0] <= peak_bank;
                target_address[0] <= {peak_local - 3'd1, rate_field(peak_rate)};
            end

            present[1] <= peak_lag != 5'(LAGS - 1);
            if (peak_local == 3'(G - 1)) begin
                target_bank[1] <= peak_bank + 2'd1;
                target_address[1] <= {3'd0, rate_field(peak_rate)};
            end else begin
                target_bank[1] <= peak_bank;
                target_address[1] <= {peak_local + 3'd1, rate_field(peak_rate)};
            end

            present[2] <= peak_rate != 6'd0;
            target_bank[2] <= peak_bank;
            target_address[2] <= {peak_local, rate_field(rate_below)};

            present[3] <= peak_rate != 6'd63;
            target_bank[3] <= peak_bank;
            target_address[3] <= {peak_local, rate_field(rate_above)};
        end
    end

    // Neighbour reads, one per slot
    always_comb begin
        neighbour_read = '0;
        neighbour_address = target_address[neighbour_index];
        if (neighbour_request && present[neighbour_index]) begin
            neighbour_read[target_bank[neighbour_index]] = 1'b1;
        end
    end

    // Neighbour capture, zero for a point outside the grid
    logic [15:0] neighbour_magnitude [4];
    logic [1:0]  capture_index;
    logic [1:0]  capture_bank;

    assign capture_index = index_delay[5];
    assign capture_bank = target_bank[capture_index];

    always_ff @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 4; n++) begin
                neighbour_magnitude[n] <= '0;
            end
        end else if (neighbour_delay[5]) begin
            if (present[capture_index]) begin
                neighbour_magnitude[capture_index] <= magnitude[16*capture_bank +: 16];
            end else begin
                neighbour_magnitude[capture_index] <= '0;
            end
        end
    end

    // Fit on both axes after the last neighbour
    logic       fit_start;
    logic [8:0] lag_offset;
    logic [8:0] rate_offset;
    logic       lag_flat;
    logic       rate_flat;

    assign fit_start = neighbour_delay[6] && index_delay[6] == 2'd3;

    parabolic_fit u_lag_fit (
        .clk     (drain_clk),
        .rst_n   (rst_n),
        .start   (fit_start),
        .peak    (peak_magnitude),
        .lower   (neighbour_magnitude[0]),
        .upper   (neighbour_magnitude[1]),
        .at_edge (!present[0] || !present[1]),
        .offset  (lag_offset),
        .flat    (lag_flat)
    );

    parabolic_fit u_rate_fit (
        .clk     (drain_clk),
        .rst_n   (rst_n),
        .start   (fit_start),
        .peak    (peak_magnitude),
        .lower   (neighbour_magnitude[2]),
        .upper   (neighbour_magnitude[3]),
        .at_edge (!present[2] || !present[3]),
        .offset  (rate_offset),
        .flat    (rate_flat)
    );

    // Threshold flags
    logic detect;
    logic valid_low;

    always_ff @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            detect <= 1'b0;
            valid_low <= 1'b0;
        end else begin
            detect <= peak_magnitude >= report_peak_threshold;
            valid_low <= {1'b0, report_valid_count} < report_valid_threshold;
        end
    end

    // Report beats
    // The drop count in beat 0 [36:29] is left at zero for the result stream.
    always_comb begin
        report_beats = '0;

        report_beats[63] = 1'b1;
        report_beats[62:61] = 2'd0;
        report_beats[60:45] = report_sequence;
        report_beats[44:37] = report_settings_count;
        report_beats[28] = detect;
        report_beats[27] = report_slip;
        report_beats[26] = report_saturated;
        report_beats[25] = !present[0] || !present[1];
        report_beats[24] = !present[2] || !present[3];
        report_beats[23] = lag_flat;
        report_beats[22] = rate_flat;
        report_beats[21] = valid_low;
        report_beats[20:6] = report_valid_count;
        report_beats[5:0] = 6'(LAGS);

        report_beats[64+62:64+61] = 2'd1;
        report_beats[64+60:64+56] = lag;
        report_beats[64+55:64+50] = rate;
        report_beats[64+49:64+34] = peak_magnitude;
        report_beats[64+33:64+25] = lag_offset;
        report_beats[64+24:64+16] = rate_offset;
        report_beats[64+15:64+0] = report_peak_threshold;

        report_beats[128+62:128+61] = 2'd2;
        report_beats[128+60:128+45] = neighbour_magnitude[0];
        report_beats[128+44:128+29] = neighbour_magnitude[1];
        report_beats[128+28:128+13] = report_valid_threshold;

        report_beats[192+62:192+61] = 2'd3;
        report_beats[192+60:192+45] = neighbour_magnitude[2];
        report_beats[192+44:192+29] = neighbour_magnitude[3];
    end

endmodule
