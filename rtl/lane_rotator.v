// Phase rotator
module lane_rotator (
    input clk,
    input [10:0] position,
    input [15:0] step,
    input [31:0] sample,
    output [31:0] result
);

    // Phase step x k mod 2^16, with k the signed index of bin bitrev(p)
    wire [10:0] bin;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin : g_reverse
            assign bin[bit_index] = position[10 - bit_index];
        end
    endgenerate

    wire [15:0] row [0:10];

    generate
        for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin : g_rows
            assign row[bit_index] = bin[bit_index] ? step << bit_index : 16'd0;
        end
    endgenerate

    // Sum the rows in two halves; the sign bit of k weighs -2^10
    // Store bits 15 to 5 of each half only. The upper half's low five bits are zero, so the
    // lower half's low five bits cannot carry into the angle.
    wire [15:0] sum_low = row[0] + row[1] + row[2] + row[3] + row[4];
    wire [15:0] sum_high = row[5] + row[6] + row[7] + row[8] + row[9] - row[10];
    reg [15:5] phase_low;
    reg [15:5] phase_high;

    always @(posedge clk) begin
        phase_low <= sum_low[15:5];
        phase_high <= sum_high[15:5];
    end

    reg [9:0] angle;
    wire [10:0] phase_sum = phase_low + phase_high;

    always @(posedge clk) begin
        angle <= phase_sum[10:1];
    end

    // Fold the angle into the first octant
    wire [1:0] quadrant = angle[9:8];
    wire [7:0] rest = angle[7:0];
    wire mirror = rest > 8'd128;

    reg [7:0] index;
    reg swap;
    reg negate_first;
    reg negate_second;

    always @(posedge clk) begin
        index <= mirror ? 8'd0 - rest : rest;
        swap <= mirror ^ quadrant[0];
        negate_first <= quadrant[1] ^ quadrant[0];
        negate_second <= quadrant[1];
    end

    // Look up the factors
    wire [14:0] cosine;
    wire [14:0] sine;

    rotator_table u_table (
        .index(index),
        .cosine(cosine),
        .sine(sine)
    );

    reg [14:0] first_factor;
    reg [14:0] second_factor;
    reg factor_negate_first;
    reg factor_negate_second;

    always @(posedge clk) begin
        first_factor <= swap ? sine : cosine;
        second_factor <= swap ? cosine : sine;
        factor_negate_first <= negate_first;
        factor_negate_second <= negate_second;
    end

    complex_multiplier #(
        .FIRST_BITS(15),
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

endmodule
