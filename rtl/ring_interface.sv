// Register ring node in the ring clock domain.
// Every byte is forwarded one cycle after it arrives, with the served bit,
// hop count, read data and check byte changed on the way. A packet is acted
// on only after its check byte has arrived and matches. An unaligned
// broadcast restart is held here until the core has seen a strobe, and is
// then sent on with the aligned bit set.

module ring_interface #(
    parameter int LAGS = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  ring_in,
    output logic [7:0]  ring_out,

    output logic [95:0] staging,
    output logic        apply,
    output logic        restart,
    input  logic [7:0]  held_count,
    input  logic        transfer_busy,

    input  logic [42:0] status,
    output logic        strobe_watch,
    input  logic        strobe_seen
);

    localparam logic [1:0] WRITE   = 2'd0;
    localparam logic [1:0] READ    = 2'd1;
    localparam logic [1:0] APPLY   = 2'd2;
    localparam logic [1:0] RESTART = 2'd3;

    // Packet state
    logic       in_packet;
    logic [2:0] position;
    logic [7:0] header;
    logic [6:0] command;
    logic [6:0] data_high;
    logic [6:0] data_low;
    logic [6:0] check_sum;
    logic [6:0] check_change;
    logic       serving;
    logic       acting;
    logic       converting;
    logic [7:0] read_value;
    logic [7:0] framing_errors;

    // Held broadcast restart
    logic       holding;
    logic       sending;
    logic [2:0] send_position;

    // Register read
    logic [7:0] read_data;
    logic [4:0] read_address;

    assign read_address = ring_in[4:0];

    always_comb begin
        read_data = 8'd0;
        if (read_address <= 5'h0B) begin
            read_data = staging[8*read_address +: 8];
        end else begin
            case (read_address)
                5'h10:   read_data = {4'd0, status[2], transfer_busy, status[1], status[0]};
                5'h11:   read_data = status[18:11];
                5'h12:   read_data = status[26:19];
                5'h13:   read_data = status[34:27];
                5'h14:   read_data = status[10:3];
                5'h15:   read_data = held_count;
                5'h16:   read_data = 8'(LAGS);
                5'h17:   read_data = framing_errors;
                5'h18:   read_data = status[42:35];
                default: read_data = 8'd0;
            endcase
        end
    end

    // Forwarded byte
    logic       header_in;
    logic       served_in;
    logic       broadcast_in;
    logic [2:0] hop_in;
    logic       serve_now;
    logic       convert_now;
    logic       read_served;
    logic [7:0] forward;
    logic [7:0] send_byte;
    logic [7:0] out_next;

    assign header_in    = ring_in[7];
    assign served_in    = ring_in[6];
    assign broadcast_in = ring_in[5];
    assign hop_in       = ring_in[4:2];
    assign serve_now    = !served_in && !broadcast_in && (hop_in == 3'd0);
    assign convert_now  = acting && header[5] && !header[1] && (ring_in[6:5] == RESTART);
    assign read_served  = serving && (command[6:5] == READ);

    always_comb begin
        forward = ring_in;
        if (header_in) begin
            if (serve_now) begin
                forward = ring_in | 8'h40;
            end else if (!served_in && !broadcast_in) begin
                forward = {ring_in[7:5], hop_in - 3'd1, ring_in[1:0]};
            end
        end else if (in_packet) begin
            case (position)
                3'd1: begin
                    // An unaligned broadcast restart leaves as a broadcast read,
                    // which the other engines ignore, because its header has
                    // already gone out.
                    if (convert_now) begin
                        forward = {3'b001, ring_in[4:0]};
                    end
                end
                3'd2: begin
                    if (read_served) begin
                        forward = {4'd0, read_value[7:4]};
                    end else if (converting) begin
                        forward = 8'd0;
                    end
                end
                3'd3: begin
                    if (read_served) begin
                        forward = {4'd0, read_value[3:0]};
                    end else if (converting) begin
                        forward = 8'd0;
                    end
                end
                default: begin
                    // The converted packet always leaves with a good check, so
                    // a bad restart does not raise framing errors further on.
                    if (converting) begin
                        forward = {1'b0, check_sum ^ check_change};
                    end else begin
                        forward = {ring_in[7], ring_in[6:0] ^ check_change};
                    end
                end
            endcase
        end
    end

    always_comb begin
        case (send_position)
            3'd0:    send_byte = header | 8'h02;
            3'd1:    send_byte = {1'b0, command};
            3'd2:    send_byte = {1'b0, data_high};
            3'd3:    send_byte = {1'b0, data_low};
            default: send_byte = {1'b0, header[6:0] ^ 7'h02 ^ command ^ data_high ^ data_low};
        endcase
    end

    assign out_next = sending ? send_byte : (holding ? 8'd0 : forward);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_out <= 8'd0;
        end else begin
            ring_out <= out_next;
        end
    end

    // Packet decode
    logic check_good;
    logic complete;
    logic good_action;
    logic framing_error;

    assign check_good    = (ring_in[6:0] == check_sum);
    assign complete      = !holding && !sending && in_packet && !header_in && (position == 3'd4);
    assign good_action   = complete && check_good && acting;
    assign framing_error = !holding && !sending && in_packet && (header_in || (position == 3'd4 && !check_good));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet    <= 1'b0;
            position     <= '0;
            header       <= '0;
            command      <= '0;
            data_high    <= '0;
            data_low     <= '0;
            check_sum    <= '0;
            check_change <= '0;
            serving      <= 1'b0;
            acting       <= 1'b0;
            converting   <= 1'b0;
            read_value   <= '0;
        end else if (holding || sending) begin
            in_packet <= 1'b0;
        end else if (header_in) begin
            in_packet    <= 1'b1;
            position     <= 3'd1;
            header       <= ring_in;
            check_sum    <= ring_in[6:0];
            check_change <= ring_in[6:0] ^ forward[6:0];
            serving      <= serve_now;
            acting       <= !served_in && (broadcast_in || hop_in == 3'd0);
            converting   <= 1'b0;
        end else if (in_packet) begin
            position     <= position + 3'd1;
            check_sum    <= check_sum ^ ring_in[6:0];
            check_change <= check_change ^ ring_in[6:0] ^ forward[6:0];
            case (position)
                3'd1: begin
                    command    <= ring_in[6:0];
                    converting <= convert_now;
                    read_value <= read_data;
                end
                3'd2: data_high <= ring_in[6:0];
                3'd3: data_low  <= ring_in[6:0];
                default: in_packet <= 1'b0;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing_errors <= '0;
        end else if (framing_error && framing_errors != 8'hFF) begin
            framing_errors <= framing_errors + 8'd1;
        end
    end

    // Actions
    logic [4:0] address;

    assign address = command[4:0];

    // The byte is written through a decoder, not a variable part select.
    // Yosys turns that select into a shift with a negative part-select start
    // in its Verilog output, which Verilator simulates wrongly.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staging <= '0;
        end else if (good_action && command[6:5] == WRITE) begin
            for (int i = 0; i < 12; i++) begin
                if (address == 5'(i)) begin
                    staging[8*i +: 8] <= {data_high[3:0], data_low[3:0]};
                end
            end
        end
    end

    assign apply   = good_action && (command[6:5] == APPLY);
    assign restart = (good_action && (command[6:5] == RESTART) && !converting) || (holding && strobe_watch && strobe_seen);

    // Broadcast restart hold
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding       <= 1'b0;
            sending       <= 1'b0;
            send_position <= '0;
            strobe_watch  <= 1'b0;
        end else if (sending) begin
            send_position <= send_position + 3'd1;
            if (send_position == 3'd4) begin
                sending <= 1'b0;
            end
        end else if (holding) begin
            if (strobe_watch && strobe_seen) begin
                holding       <= 1'b0;
                sending       <= 1'b1;
                send_position <= '0;
                strobe_watch  <= 1'b0;
            end else if (!strobe_seen) begin
                strobe_watch <= 1'b1;
            end
        end else if (good_action && converting) begin
            holding <= 1'b1;
        end
    end

endmodule
