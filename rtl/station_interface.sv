// Station pins, period timing, lock and slip.
// The pins are registered first and nothing else happens in that cycle,
// because the 5.55 ns input budget leaves only about 2.7 ns for the wire.
// After the acquiring strobe we count words ourselves and expect a strobe
// every 512 words, so boundaries, faults and the per-plane valid count and
// slip flag all come from the registered pins one cycle later.

module station_interface (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] station_sample,
    input  logic        station_valid,
    input  logic        station_strobe,
    output logic        station_lock,
    output logic        station_slip,

    input  logic        new_plane,
    input  logic        restart_request,

    output logic        period_start,
    output logic        plane_restart,
    output logic [14:0] closing_valid_count,
    output logic        closing_slip,

    output logic [7:0]  word_a,
    output logic [7:0]  word_b,
    output logic        word_valid,
    output logic        word_frame_first,
    output logic        word_plane_start,

    output logic        strobe_seen,
    output logic        acquired,
    output logic        restart_waiting,
    output logic [7:0]  fault_count
);

    // Pin registers
    logic [15:0] sample_pin;
    logic        valid_pin;
    logic        strobe_pin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_pin <= '0;
            valid_pin  <= 1'b0;
            strobe_pin <= 1'b0;
        end else begin
            sample_pin <= station_sample;
            valid_pin  <= station_valid;
            strobe_pin <= station_strobe;
        end
    end

    // Period timing
    logic [8:0] word_index;
    logic       tracking;
    logic       acquiring;
    logic       fault;
    logic       boundary_strobe;
    logic       frame_first;

    assign acquiring       = !tracking && strobe_pin;
    assign period_start    = tracking ? (word_index == 9'd0) : strobe_pin;
    assign boundary_strobe = period_start && strobe_pin;
    assign fault           = tracking && (period_start != strobe_pin);
    assign plane_restart   = period_start && (!tracking || (strobe_pin && restart_waiting));
    assign frame_first     = tracking ? (word_index[4:0] == 5'd0) : strobe_pin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracking   <= 1'b0;
            word_index <= '0;
        end else if (acquiring) begin
            tracking   <= 1'b1;
            word_index <= 9'd1;
        end else begin
            word_index <= word_index + 9'd1;
        end
    end

    assign acquired = tracking;

    // Lock and slip
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            station_lock <= 1'b0;
            station_slip <= 1'b0;
        end else begin
            station_slip <= fault;
            if (fault) begin
                station_lock <= 1'b0;
            end else if (acquiring || boundary_strobe) begin
                station_lock <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fault_count <= '0;
        end else if (fault && fault_count != 8'hFF) begin
            fault_count <= fault_count + 8'd1;
        end
    end

    // Restart request
    // A request arriving in the cycle of a boundary strobe stays waiting for
    // the next one, and only requests already waiting are cleared.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_waiting <= 1'b0;
        end else if (restart_request) begin
            restart_waiting <= 1'b1;
        end else if (acquiring || (tracking && boundary_strobe)) begin
            restart_waiting <= 1'b0;
        end
    end

    // Per-plane valid count and slip flag
    logic [14:0] valid_count;
    logic        slip_flag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_count <= '0;
            slip_flag   <= 1'b0;
        end else if (new_plane) begin
            valid_count <= {14'd0, valid_pin};
            slip_flag   <= fault;
        end else begin
            valid_count <= valid_count + {14'd0, valid_pin};
            slip_flag   <= slip_flag || fault;
        end
    end

    assign closing_valid_count = valid_count;
    assign closing_slip        = slip_flag;

    // Word stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_a           <= '0;
            word_b           <= '0;
            word_valid       <= 1'b0;
            word_frame_first <= 1'b0;
            word_plane_start <= 1'b0;
        end else begin
            word_a           <= sample_pin[7:0];
            word_b           <= sample_pin[15:8];
            word_valid       <= valid_pin;
            word_frame_first <= frame_first;
            word_plane_start <= new_plane;
        end
    end

    assign strobe_seen = strobe_pin;

endmodule
