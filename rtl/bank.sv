// One bank: the plane 0 and plane 1 macros, their pin registers, the lane
// and the FFT datapath. Every access runs down one five-stage pipeline:
// address register, macro read, read register at the pins, plane mux, then
// the lane or FFT arithmetic that loads the write register, which drives
// port B five cycles after the read. Lane and drain slots never overlap, so
// both macros share the address and write registers and differ only in
// their enables.

module bank #(
    parameter int LAGS = 24,
    parameter int BANK = 0
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_enable,
    input  logic [LAGS*52-1:0]   frame_sum,

    input  logic                 lane_read,
    input  logic [3:0]           lane_cell,
    input  logic [4:0]           lane_period,
    input  logic                 lane_plane,
    input  logic                 lane_overwrite,

    input  logic                 drain_plane,
    input  logic                 drain_clock_enable,
    input  logic                 drain_read,
    input  logic [8:0]           drain_address,
    input  logic                 drain_top,
    input  logic                 drain_bottom,
    input  logic                 drain_magnitude,
    input  logic [3:0]           drain_twiddle,
    input  logic                 drain_first_stage,
    input  logic                 neighbour_read,
    input  logic [8:0]           neighbour_address,

    output logic [1:0]           lane_saturated,
    output logic                 magnitude_valid,
    output logic [15:0]          magnitude
);

    localparam int G = (LAGS + 3) / 4;
    localparam int C = 2 * G;
    localparam int FIRST_CELL = 2 * G * BANK;

    // Frame sums of this bank, zero for cells past the last lag
    logic [C*26-1:0] bank_sum;

    always_comb begin
        for (int c = 0; c < C; c++) begin
            if (FIRST_CELL + c < 2 * LAGS) begin
                bank_sum[26*c +: 26] = frame_sum[26*(FIRST_CELL + c) +: 26];
            end else begin
                bank_sum[26*c +: 26] = '0;
            end
        end
    end

    // Cells past the last lag idle in their slots
    logic lane_present;
    logic drain_present;

    assign lane_present = G * BANK + 32'(lane_cell[3:1]) < LAGS;
    assign drain_present = G * BANK + 32'(drain_address[8:6]) < LAGS;

    // Stage 0: address register
    // The pipeline registers of stages 0 to 4 carry (* keep *). The four banks
    // compute equal control bits (plane, twiddle, overwrite and the rest) from
    // the same broadcast inputs, and flat synthesis would otherwise merge them
    // into one register that drives all four channels across the die. Kept
    // apart, each bank's registers are placed in its own channel.
    logic       lane_go;
    logic       drain_go;
    logic [1:0] read_enable;
    logic [8:0] read_address;
    logic       lane_0;
    logic       top_0;
    logic       bottom_0;
    logic       magnitude_0;
    logic       plane_0;
    logic       overwrite_0;
    logic [3:0] twiddle_0;
    logic       first_0;

    assign lane_go = lane_read && lane_present;
    assign drain_go = (drain_read && drain_present) || neighbour_read;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= '0;
            read_address <= '0;
            lane_0 <= 1'b0;
            top_0 <= 1'b0;
            bottom_0 <= 1'b0;
            magnitude_0 <= 1'b0;
            plane_0 <= 1'b0;
            overwrite_0 <= 1'b0;
            twiddle_0 <= '0;
            first_0 <= 1'b0;
        end else begin
            read_enable[0] <= (lane_go && !lane_plane) || (drain_go && !drain_plane);
            read_enable[1] <= (lane_go && lane_plane) || (drain_go && drain_plane);
            if (lane_read) begin
                read_address <= {lane_cell, lane_period};
            end else if (neighbour_read) begin
                read_address <= neighbour_address;
            end else begin
                read_address <= drain_address;
            end
            lane_0 <= lane_go;
            top_0 <= drain_go && drain_top;
            bottom_0 <= drain_go && drain_bottom;
            magnitude_0 <= (drain_go && drain_magnitude) || neighbour_read;
            plane_0 <= lane_read ? lane_plane : drain_plane;
            overwrite_0 <= lane_overwrite;
            twiddle_0 <= drain_twiddle;
            first_0 <= drain_first_stage;
        end
    end

    // Macros
    logic [31:0] read_data [2];
    logic [31:0] write_data;
    logic [8:0]  write_address;
    logic [1:0]  write_enable;

    sram_2p_512x32 u_plane0 (
        .clk           (clk),
        .read_enable   (read_enable[0]),
        .read_address  (read_address),
        .read_data     (read_data[0]),
        .write_enable  (write_enable[0]),
        .write_address (write_address),
        .write_data    (write_data)
    );

    sram_2p_512x32 u_plane1 (
        .clk           (clk),
        .read_enable   (read_enable[1]),
        .read_address  (read_address),
        .read_data     (read_data[1]),
        .write_enable  (write_enable[1]),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // Stage 1: macro read
    logic       lane_1;
    logic       top_1;
    logic       bottom_1;
    logic       magnitude_1;
    logic       plane_1;
    logic       overwrite_1;
    logic [3:0] twiddle_1;
    logic       first_1;
    logic [8:0] address_1;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_1 <= 1'b0;
            top_1 <= 1'b0;
            bottom_1 <= 1'b0;
            magnitude_1 <= 1'b0;
            plane_1 <= 1'b0;
            overwrite_1 <= 1'b0;
            twiddle_1 <= '0;
            first_1 <= 1'b0;
            address_1 <= '0;
        end else begin
            lane_1 <= lane_0;
            top_1 <= top_0;
            bottom_1 <= bottom_0;
            magnitude_1 <= magnitude_0;
            plane_1 <= plane_0;
            overwrite_1 <= overwrite_0;
            twiddle_1 <= twiddle_0;
            first_1 <= first_0;
            address_1 <= read_address;
        end
    end

    // Stage 2: read registers at the macro pins
    // Nothing may sit between the macro outputs and these flops, because the
    // macro's clock to data leaves only about 1.3 ns of the cycle.
    logic [31:0] read_data_0;
    logic [31:0] read_data_1;
    logic        lane_2;
    logic        top_2;
    logic        bottom_2;
    logic        magnitude_2;
    logic        plane_2;
    logic        overwrite_2;
    logic [3:0]  twiddle_2;
    logic        first_2;
    logic [8:0]  address_2;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_0 <= '0;
            read_data_1 <= '0;
            lane_2 <= 1'b0;
            top_2 <= 1'b0;
            bottom_2 <= 1'b0;
            magnitude_2 <= 1'b0;
            plane_2 <= 1'b0;
            overwrite_2 <= 1'b0;
            twiddle_2 <= '0;
            first_2 <= 1'b0;
            address_2 <= '0;
        end else begin
            read_data_0 <= read_data[0];
            read_data_1 <= read_data[1];
            lane_2 <= lane_1;
            top_2 <= top_1;
            bottom_2 <= bottom_1;
            magnitude_2 <= magnitude_1;
            plane_2 <= plane_1;
            overwrite_2 <= overwrite_1;
            twiddle_2 <= twiddle_1;
            first_2 <= first_1;
            address_2 <= address_1;
        end
    end

    // Stage 3: plane mux
    logic [31:0] mux_word;
    logic [31:0] word;
    logic        lane_3;
    logic        top_3;
    logic        bottom_3;
    logic        magnitude_3;
    logic        plane_3;
    logic        overwrite_3;
    logic [3:0]  twiddle_3;
    logic        first_3;
    logic [8:0]  address_3;

    assign mux_word = plane_2 ? read_data_1 : read_data_0;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
            lane_3 <= 1'b0;
            top_3 <= 1'b0;
            bottom_3 <= 1'b0;
            magnitude_3 <= 1'b0;
            plane_3 <= 1'b0;
            overwrite_3 <= 1'b0;
            twiddle_3 <= '0;
            first_3 <= 1'b0;
            address_3 <= '0;
        end else begin
            word <= mux_word;
            lane_3 <= lane_2;
            top_3 <= top_2;
            bottom_3 <= bottom_2;
            magnitude_3 <= magnitude_2;
            plane_3 <= plane_2;
            overwrite_3 <= overwrite_2;
            twiddle_3 <= twiddle_2;
            first_3 <= first_2;
            address_3 <= address_2;
        end
    end

    // Lane
    logic [31:0] lane_result;
    logic        lane_saturation;

    accumulator_lane #(
        .CELLS (C)
    ) u_lane (
        .clk         (clk),
        .rst_n       (rst_n),
        .frame_sum   (bank_sum),
        .select_cell (address_2[8:5]),
        .word        (word),
        .overwrite   (overwrite_3),
        .result      (lane_result),
        .saturated   (lane_saturation)
    );

    // FFT datapath on the drain clock
    logic        drain_clk;
    logic [31:0] sum_word;
    logic [31:0] difference_word;
    logic        first_4;

    clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (drain_clock_enable),
        .scan_enable (scan_enable),
        .gated_clk   (drain_clk)
    );

    fft_engine u_fft (
        .clk             (drain_clk),
        .rst_n           (rst_n),
        .mux_word        (mux_word),
        .word            (word),
        .twiddle_low     (twiddle_2),
        .twiddle_high    (twiddle_3),
        .high_pass       (bottom_3),
        .first_stage     (first_4),
        .sum_word        (sum_word),
        .difference_word (difference_word),
        .magnitude       (magnitude)
    );

    // Stage 4: arithmetic, then the write register
    logic       lane_4;
    logic       top_4;
    logic       bottom_4;
    logic       magnitude_4;
    logic       plane_4;
    logic [8:0] address_4;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_4 <= 1'b0;
            top_4 <= 1'b0;
            bottom_4 <= 1'b0;
            magnitude_4 <= 1'b0;
            plane_4 <= 1'b0;
            first_4 <= 1'b0;
            address_4 <= '0;
        end else begin
            lane_4 <= lane_3;
            top_4 <= top_3;
            bottom_4 <= bottom_3;
            magnitude_4 <= magnitude_3;
            plane_4 <= plane_3;
            first_4 <= first_3;
            address_4 <= address_3;
        end
    end

    // Stage 5: write register on port B
    logic write_go;

    assign write_go = lane_4 || top_4 || bottom_4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= '0;
            write_address <= '0;
            write_data <= '0;
            lane_saturated <= '0;
            magnitude_valid <= 1'b0;
        end else begin
            write_enable[0] <= write_go && !plane_4;
            write_enable[1] <= write_go && plane_4;
            write_address <= address_4;
            if (lane_4) begin
                write_data <= lane_result;
            end else if (top_4) begin
                write_data <= sum_word;
            end else begin
                write_data <= difference_word;
            end
            lane_saturated[0] <= lane_4 && lane_saturation && !plane_4;
            lane_saturated[1] <= lane_4 && lane_saturation && plane_4;
            magnitude_valid <= magnitude_4;
        end
    end

endmodule
