// Trial-rate phase generator that counter-rotates station A.
// The phase of sample k of word n is step * (4n + k), restarted at zero on
// the first word of every plane. The sector of each phase selects a 3-level
// cosine and sine, and the rotated samples leave in one register copy per
// lag group so that no register drives the whole product array.

module fringe_rotator #(
    parameter int GROUPS = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic [31:0]            step,
    input  logic                   plane_start,
    input  logic [7:0]             word_a,
    input  logic                   word_valid,
    output logic [GROUPS*12-1:0]   rotated_i,
    output logic [GROUPS*12-1:0]   rotated_q
);

    // Step multiples
    // They are registered one cycle behind the active step, and the phase
    // stage runs one cycle behind the word stage to match.
    logic [31:0] step_x1;
    logic [31:0] step_x3;
    logic [31:0] step_x2;
    logic [31:0] step_x4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_x1 <= '0;
            step_x3 <= '0;
        end else begin
            step_x1 <= step;
            step_x3 <= step + {step[30:0], 1'b0};
        end
    end

    assign step_x2 = {step_x1[30:0], 1'b0};
    assign step_x4 = {step_x1[29:0], 2'b00};

    // Phase stage
    logic        restart;
    logic [7:0]  phase_a;
    logic        phase_valid;
    logic [31:0] phase_base;
    logic [31:0] base_now;
    logic [31:0] phase [4];
    logic [2:0]  sector [4];
    logic [2:0]  sector_reg [4];
    logic [7:0]  sector_a;
    logic        sector_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart     <= 1'b0;
            phase_a     <= '0;
            phase_valid <= 1'b0;
        end else begin
            restart     <= plane_start;
            phase_a     <= word_a;
            phase_valid <= word_valid;
        end
    end

    assign base_now = restart ? 32'd0 : phase_base;
    assign phase[0] = base_now;
    assign phase[1] = base_now + step_x1;
    assign phase[2] = base_now + step_x2;
    assign phase[3] = base_now + step_x3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_base <= '0;
        end else begin
            phase_base <= base_now + step_x4;
        end
    end

    // Sector of the phase advanced by 2**28
    for (genvar k = 0; k < 4; k++) begin : g_sector
        assign sector[k] = phase[k][31:29] + {2'b00, phase[k][28]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                sector_reg[k] <= '0;
            end
            sector_a     <= '0;
            sector_valid <= 1'b0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                sector_reg[k] <= sector[k];
            end
            sector_a     <= phase_a;
            sector_valid <= phase_valid;
        end
    end

    // Rotation
    // A rotated sample is coded {nonzero, negative, large} for 0, +-1, +-4.
    logic [11:0] next_i;
    logic [11:0] next_q;

    for (genvar k = 0; k < 4; k++) begin : g_rotate
        logic cos_zero;
        logic cos_negative;
        logic sin_zero;
        logic sin_negative;
        logic sign;
        logic large_sample;

        assign cos_zero     = (sector_reg[k] == 3'd2) || (sector_reg[k] == 3'd6);
        assign cos_negative = (sector_reg[k] >= 3'd3) && (sector_reg[k] <= 3'd5);
        assign sin_zero     = (sector_reg[k] == 3'd0) || (sector_reg[k] == 3'd4);
        assign sin_negative = sector_reg[k] >= 3'd5;
        assign sign         = sector_a[2*k+1];
        assign large_sample        = sector_a[2*k];

        assign next_i[3*k +: 3] = {sector_valid && !cos_zero, sign ^ cos_negative, large_sample};
        assign next_q[3*k +: 3] = {sector_valid && !sin_zero, !(sign ^ sin_negative), large_sample};
    end

    // Group copies
    // The keep attribute stops synthesis from merging the identical copies.
    for (genvar g = 0; g < GROUPS; g++) begin : g_copy
        logic [11:0] copy_i;
        logic [11:0] copy_q;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                copy_i <= '0;
                copy_q <= '0;
            end else begin
                copy_i <= next_i;
                copy_q <= next_q;
            end
        end

        assign rotated_i[12*g +: 12] = copy_i;
        assign rotated_q[12*g +: 12] = copy_q;
    end

endmodule
