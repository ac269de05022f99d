// Period, plane and drain sequencing for the four banks.
// A position counter runs two cycles ahead of the lane frame slots, and every
// bank command is decoded from it and registered, so the banks load their
// address registers one cycle before the slot. The accumulating macro swaps
// only when a plane closes normally, and that close also captures the plane's
// settings and flags and starts its drain, which then runs on its own counters
// until the report is done.

module plane_control #(
    parameter int LAGS = 24
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        period_start,
    input  logic        plane_restart,
    input  logic [15:0] active_peak_threshold,
    input  logic [15:0] active_valid_threshold,
    input  logic [7:0]  active_settings_count,
    input  logic [14:0] closing_valid_count,
    input  logic        closing_slip,
    input  logic [7:0]  lane_saturated,

    output logic        new_plane,
    output logic [15:0] plane_sequence,

    output logic        lane_read,
    output logic [3:0]  lane_cell,
    output logic [4:0]  lane_period,
    output logic        lane_plane,
    output logic        lane_overwrite,

    output logic        drain_plane,
    output logic        drain_clock_enable,
    output logic        drain_read,
    output logic [8:0]  drain_address,
    output logic        drain_top,
    output logic        drain_bottom,
    output logic        drain_magnitude,
    output logic [3:0]  drain_twiddle,
    output logic        drain_first_stage,
    output logic        neighbour_request,
    output logic [1:0]  neighbour_index,

    output logic        report_done,
    output logic [15:0] report_sequence,
    output logic [7:0]  report_settings_count,
    output logic [15:0] report_peak_threshold,
    output logic [15:0] report_valid_threshold,
    output logic [14:0] report_valid_count,
    output logic        report_slip,
    output logic        report_saturated
);

    localparam int G = (LAGS + 3) / 4;
    localparam int C = 2 * G;

    typedef enum logic [1:0] {
        PHASE_FFT,
        PHASE_PEAK,
        PHASE_NEIGHBOUR,
        PHASE_REPORT
    } drain_phase_t;

    // Position counter
    // A period boundary on the pins is cycle b and period_start comes in
    // b + 1. Slot 0 of lane frame 0 is b + 8, and its command is decoded
    // two cycles earlier, so the position is 507 in the period_start cycle.
    logic [8:0] position_q;
    logic [8:0] position;
    logic [4:0] slot;
    logic [3:0] lane_frame;

    assign position = period_start ? 9'd507 : position_q;
    assign slot = position[4:0];
    assign lane_frame = position[8:5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_q <= '0;
        end else begin
            position_q <= position + 9'd1;
        end
    end

    // Plane and period state
    logic       running;
    logic [4:0] period_count;
    logic       accumulating_plane;
    logic [4:0] last_period;
    logic       last_plane;
    logic       flush_skip;
    logic       normal_close;

    assign new_plane = period_start && (plane_restart || period_count == 5'd31);
    assign normal_close = new_plane && !plane_restart && running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            period_count <= '0;
            accumulating_plane <= 1'b0;
            last_period <= '0;
            last_plane <= 1'b0;
            flush_skip <= 1'b1;
            plane_sequence <= '0;
        end else if (period_start) begin
            running <= 1'b1;
            last_period <= period_count;
            last_plane <= accumulating_plane;
            flush_skip <= plane_restart || !running;
            if (new_plane) begin
                period_count <= '0;
            end else begin
                period_count <= period_count + 5'd1;
            end
            if (normal_close) begin
                accumulating_plane <= !accumulating_plane;
            end
            if (plane_restart) begin
                plane_sequence <= '0;
            end else if (new_plane) begin
                plane_sequence <= plane_sequence + 16'd1;
            end
        end
    end

    // Saturation flags per macro
    // The flag of the macro that takes the new plane is cleared at the plane
    // start. The closing macro keeps collecting until its drain reports,
    // because its final flush falls in the first frame of the next plane.
    logic [1:0] saturation_flag;
    logic [1:0] saturation_event;
    logic       next_accumulating_plane;

    assign saturation_event[0] = lane_saturated[0] | lane_saturated[2] | lane_saturated[4] | lane_saturated[6];
    assign saturation_event[1] = lane_saturated[1] | lane_saturated[3] | lane_saturated[5] | lane_saturated[7];
    assign next_accumulating_plane = normal_close ? !accumulating_plane : accumulating_plane;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturation_flag <= '0;
        end else begin
            for (int m = 0; m < 2; m++) begin
                if (new_plane && next_accumulating_plane == m[0]) begin
                    saturation_flag[m] <= 1'b0;
                end else if (saturation_event[m]) begin
                    saturation_flag[m] <= 1'b1;
                end
            end
        end
    end

    assign report_saturated = saturation_flag[drain_plane];

    // Drain context
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_plane <= 1'b0;
            report_sequence <= '0;
            report_settings_count <= '0;
            report_peak_threshold <= '0;
            report_valid_threshold <= '0;
            report_valid_count <= '0;
            report_slip <= 1'b0;
        end else if (normal_close) begin
            drain_plane <= accumulating_plane;
            report_sequence <= plane_sequence;
            report_settings_count <= active_settings_count;
            report_peak_threshold <= active_peak_threshold;
            report_valid_threshold <= active_valid_threshold;
            report_valid_count <= closing_valid_count;
            report_slip <= closing_slip;
        end
    end

    // Drain counters
    // Drain frame 0 is lane frame 1 after the closing boundary, so the drain
    // is armed at the close and becomes active at lane frame 1 slot 0.
    logic         drain_armed;
    logic         drain_active;
    drain_phase_t drain_phase;
    logic [3:0]   fft_cell;
    logic [3:0]   fft_step;
    logic [4:0]   peak_frame;
    logic         frame_end;
    logic         report_slot;

    assign frame_end = drain_active && slot == 5'd31;
    assign report_slot = drain_active && drain_phase == PHASE_REPORT && slot == 5'd8;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_armed <= 1'b0;
            drain_active <= 1'b0;
            drain_phase <= PHASE_FFT;
            fft_cell <= '0;
            fft_step <= '0;
            peak_frame <= '0;
        end else begin
            if (normal_close) begin
                drain_armed <= 1'b1;
            end else if (drain_armed && position == 9'd32) begin
                drain_armed <= 1'b0;
                drain_active <= 1'b1;
                drain_phase <= PHASE_FFT;
                fft_cell <= '0;
                fft_step <= '0;
                peak_frame <= '0;
            end

            if (report_slot) begin
                drain_active <= 1'b0;
            end

            if (frame_end) begin
                case (drain_phase)
                    PHASE_FFT: begin
                        if (fft_step == 4'd9) begin
                            fft_step <= '0;
                            if (fft_cell == 4'(C - 1)) begin
                                drain_phase <= PHASE_PEAK;
                            end else begin
                                fft_cell <= fft_cell + 4'd1;
                            end
                        end else begin
                            fft_step <= fft_step + 4'd1;
                        end
                    end
                    PHASE_PEAK: begin
                        if (peak_frame == 5'(2 * C - 1)) begin
                            drain_phase <= PHASE_NEIGHBOUR;
                        end else begin
                            peak_frame <= peak_frame + 5'd1;
                        end
                    end
                    PHASE_NEIGHBOUR: begin
                        drain_phase <= PHASE_REPORT;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Butterfly addressing
    // Butterfly u of stage st has its top index at u with a zero inserted at
    // bit 4 - st, and its bottom index with a one there. The twiddle index is
    // the low 4 - st bits of u shifted up by st.
    logic [2:0] fft_stage;
    logic [3:0] butterfly;
    logic       bottom;
    logic [4:0] butterfly_index;
    logic [3:0] twiddle_index;

    assign fft_stage = fft_step[3:1];
    assign butterfly = {fft_step[0], slot[3:1]};
    assign bottom = slot[0];

    always_comb begin
        case (fft_stage)
            3'd0: begin
                butterfly_index = {bottom, butterfly};
                twiddle_index = butterfly;
            end
            3'd1: begin
                butterfly_index = {butterfly[3], bottom, butterfly[2:0]};
                twiddle_index = {butterfly[2:0], 1'b0};
            end
            3'd2: begin
                butterfly_index = {butterfly[3:2], bottom, butterfly[1:0]};
                twiddle_index = {butterfly[1:0], 2'b00};
            end
            3'd3: begin
                butterfly_index = {butterfly[3:1], bottom, butterfly[0]};
                twiddle_index = {butterfly[0], 3'b000};
            end
            default: begin
                butterfly_index = {butterfly, bottom};
                twiddle_index = 4'd0;
            end
        endcase
    end

    // Commands for the next slot
    logic drain_slot;
    logic lane_slot;

    assign drain_slot = drain_active && slot[4];
    assign lane_slot = running && !slot[4] && 5'(slot[3:0]) < 5'(C) && !(lane_frame == 4'd0 && flush_skip);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_read <= 1'b0;
            lane_cell <= '0;
            lane_period <= '0;
            lane_plane <= 1'b0;
            lane_overwrite <= 1'b0;
            drain_read <= 1'b0;
            drain_address <= '0;
            drain_top <= 1'b0;
            drain_bottom <= 1'b0;
            drain_magnitude <= 1'b0;
            drain_twiddle <= '0;
            drain_first_stage <= 1'b0;
            neighbour_request <= 1'b0;
            neighbour_index <= '0;
            report_done <= 1'b0;
        end else begin
            lane_read <= lane_slot;
            lane_cell <= slot[3:0];
            lane_overwrite <= lane_frame == 4'd1;
            if (lane_frame == 4'd0) begin
                lane_period <= last_period;
                lane_plane <= last_plane;
            end else begin
                lane_period <= period_count;
                lane_plane <= accumulating_plane;
            end

            drain_read <= drain_slot && (drain_phase == PHASE_FFT || drain_phase == PHASE_PEAK);
            drain_top <= drain_slot && drain_phase == PHASE_FFT && !bottom;
            drain_bottom <= drain_slot && drain_phase == PHASE_FFT && bottom;
            drain_magnitude <= drain_slot && drain_phase == PHASE_PEAK;
            drain_twiddle <= twiddle_index;
            drain_first_stage <= fft_stage == 3'd0;
            if (drain_phase == PHASE_FFT) begin
                drain_address <= {fft_cell, butterfly_index};
            end else begin
                drain_address <= {peak_frame, slot[3:0]};
            end

            neighbour_request <= drain_slot && drain_phase == PHASE_NEIGHBOUR && slot[3:2] == 2'b00;
            neighbour_index <= slot[1:0];

            report_done <= report_slot;
        end
    end

    // Drain clock enable
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_clock_enable <= 1'b0;
        end else if (normal_close) begin
            drain_clock_enable <= 1'b1;
        end else if (report_done) begin
            drain_clock_enable <= 1'b0;
        end
    end

endmodule
