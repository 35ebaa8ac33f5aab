// FFT twiddle multiplier
module fft_twiddle #(
    parameter STAGE = 2
) (
    input clk,
    input rst_n,
    input [31:0] sample,
    input first,
    input lead,
    output [31:0] result,
    output reg result_first
);

    localparam BITS = 13 - STAGE;
    localparam SCALE = STAGE - 2;
    localparam INDEX_BITS = 11 - SCALE;

    // Position of the sample that reaches the multiplier three cycles later
    reg [BITS-1:0] position;
    wire [BITS-1:0] position_now = lead ? {BITS{1'b0}} : position;
    wire [1:0] quarter = position_now[BITS-1:BITS-2];
    wire [BITS-1:0] offset = {2'b00, position_now[BITS-3:0]};

    // Index n t(q) with t = (0, 2, 1, 3)
    reg [BITS-1:0] multiple;

    always @(*) begin
        case (quarter)
            2'd0: multiple = {BITS{1'b0}};
            2'd1: multiple = offset << 1;
            2'd2: multiple = offset;
            default: multiple = offset + (offset << 1);
        endcase
    end

    // The angle is n t(q) 2^SCALE mod 2048; its low SCALE bits are zero and not stored
    reg [INDEX_BITS-1:0] angle;
    reg angle_bypass;

    always @(posedge clk) begin
        angle <= INDEX_BITS'(multiple);
        angle_bypass <= multiple == {BITS{1'b0}};
    end

    // Fold the angle into the first octant
    wire [10:0] angle_full = 11'(angle) << SCALE;
    wire [1:0] quadrant = angle_full[10:9];
    wire [8:0] rest = angle_full[8:0];
    wire mirror = rest > 9'd256;
    wire [8:0] folded = mirror ? 9'd0 - rest : rest;

    reg [INDEX_BITS-3:0] index;
    reg swap;
    reg negate_first;
    reg negate_second;
    reg bypass;

    always @(posedge clk) begin
        index <= (INDEX_BITS-2)'(folded >> SCALE);
        swap <= mirror ^ quadrant[0];
        negate_first <= quadrant[1] ^ quadrant[0];
        negate_second <= quadrant[1];
        bypass <= angle_bypass;
    end

    // Look up the factors; a bypassed sample is multiplied by exactly 2^15
    wire [14:0] cosine;
    wire [14:0] sine;

    fft_twiddle_rom u_rom (
        .index(9'(index) << SCALE),
        .cosine(cosine),
        .sine(sine)
    );

    // The second factor is 0 in a bypass and at most 32,767 otherwise, so it needs 15 bits
    reg [15:0] first_factor;
    reg [14:0] second_factor;
    reg factor_negate_first;
    reg factor_negate_second;

    always @(posedge clk) begin
        if (bypass) begin
            first_factor <= 16'd32768;
            second_factor <= 15'd0;
        end else if (swap) begin
            first_factor <= {1'b0, sine};
            second_factor <= cosine;
        end else begin
            first_factor <= {1'b0, cosine};
            second_factor <= sine;
        end
        factor_negate_first <= negate_first && !bypass;
        factor_negate_second <= negate_second && !bypass;
    end

    complex_multiplier #(
        .FIRST_BITS(16),
        .SECOND_BITS(15)
    ) u_multiplier (
        .clk(clk),
        .sample(sample),
        .first_factor(first_factor),
        .second_factor(second_factor),
        .negate_first(factor_negate_first),
        .negate_second(factor_negate_second),
        .product(result)
    );

    // Window markers, delayed like the multiplier's three stages
    reg [1:0] first_delayed;

    always @(posedge clk) begin
        if (!rst_n) begin
            position <= {BITS{1'b0}};
            first_delayed <= 2'd0;
            result_first <= 1'b0;
        end else begin
            position <= position_now + 1'b1;
            first_delayed <= {first_delayed[0], first};
            result_first <= first_delayed[1];
        end
    end

endmodule
