// Report output on the 64-bit valid/ready stream.
// Two report slots take turns as the sending and the pending register, so a
// report never moves between registers and result_ready only selects the
// next beat into the output register. A new report always goes into the
// slot that is not sending, which overwrites (drops) an unsent pending one.

module result_stream (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic         report_done,
    input  logic [255:0] report_beats,
    output logic [63:0]  result_data,
    output logic         result_valid,
    input  logic         result_ready,
    output logic [7:0]   drops_since_reset
);

    logic       send_slot;
    logic       sending;
    logic       pending;
    logic [1:0] beat;
    logic [7:0] drop_count;

    // Report slots
    logic [255:0] slot_data [2];

    for (genvar s = 0; s < 2; s++) begin : g_slot
        logic slot_clk;
        logic slot_load;

        assign slot_load = report_done && (send_slot != 1'(s));

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_load),
            .scan_enable (scan_enable),
            .gated_clk   (slot_clk)
        );

        logic [255:0] report;

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                report <= '0;
            end else begin
                report <= report_beats;
            end
        end

        assign slot_data[s] = report;
    end

    // Stream events
    logic        last_taken;
    logic        dropping;
    logic        start_report;
    logic [7:0]  drops_now;
    logic [63:0] first_beat;
    logic [63:0] following_beat;
    logic [63:0] next_beat;

    assign last_taken   = result_valid && result_ready && (beat == 2'd3);
    assign dropping     = report_done && pending;
    assign drops_now    = (dropping && drop_count != 8'hFF) ? drop_count + 8'd1 : drop_count;
    assign start_report = (!sending && report_done) || (last_taken && (pending || report_done));

    // Beat 0 of the report that enters sending now, with its drop count
    always_comb begin
        if (report_done) begin
            first_beat = report_beats[63:0];
        end else begin
            first_beat = slot_data[!send_slot][63:0];
        end
        first_beat[36:29] = drops_now;
    end

    logic [1:0] following;

    assign following      = beat + 2'd1;
    assign following_beat = slot_data[send_slot][{following, 6'd0} +: 64];
    assign next_beat      = (beat == 2'd3) ? first_beat : following_beat;

    // Output registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_data  <= '0;
        end else if (result_valid && result_ready) begin
            result_valid <= (beat != 2'd3) || start_report;
            result_data  <= next_beat;
        end else if (start_report) begin
            result_valid <= 1'b1;
            result_data  <= first_beat;
        end
    end

    // Slot and beat control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_slot  <= 1'b0;
            sending    <= 1'b0;
            pending    <= 1'b0;
            beat       <= '0;
            drop_count <= '0;
        end else begin
            if (result_valid && result_ready) begin
                beat <= beat + 2'd1;
            end

            if (start_report) begin
                send_slot  <= !send_slot;
                sending    <= 1'b1;
                pending    <= 1'b0;
                drop_count <= '0;
            end else begin
                if (last_taken) begin
                    sending <= 1'b0;
                end
                if (report_done) begin
                    pending <= 1'b1;
                end
                drop_count <= drops_now;
            end
        end
    end

    // Drops since core reset, for the ring
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drops_since_reset <= '0;
        end else if (dropping && drops_since_reset != 8'hFF) begin
            drops_since_reset <= drops_since_reset + 8'd1;
        end
    end

endmodule
