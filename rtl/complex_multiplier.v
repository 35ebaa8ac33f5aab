// Complex multiplier with rounding
module complex_multiplier (
    input clk,
    input [31:0] sample,
    input [15:0] first_factor,
    input [15:0] second_factor,
    input negate_first,
    input negate_second,
    output reg [31:0] product
);

    // The product is (rnd(zr X a + zi Y b, 15), rnd(zi X a - zr Y b, 15)), where a and b are the signs.
    // Both components are exact sums taken mod 2^31, of which bits 30 to 15 are kept.
    localparam WIDTH = 31;
    localparam LEAF_ROWS = 35;
    localparam LEVELS = 6;

    // Count the rows left after each level of 3:2 compressors
    function automatic integer row_count(input integer level);
        integer count;
        begin
            count = LEAF_ROWS;
            for (int step = 0; step < level; step = step + 1) begin
                count = (count / 3) * 2 + count % 3;
            end
            row_count = count;
        end
    endfunction

    localparam SUM_ROWS = row_count(LEVELS);

    // Partial products of one term x' F, from the complemented operand x' = x ^ n and the
    // factor F. The sign bit of each row is inverted in place of its extension; the sum of
    // the -2^(i+15) that this leaves is 2^15 mod 2^31 and joins the constant row.
    function automatic [WIDTH*16-1:0] term_rows(input [15:0] operand, input [15:0] factor);
        reg [WIDTH-1:0] row;
        begin
            for (int bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
                row = {15'd0, !(operand[15] && factor[bit_index]), operand[14:0] & {15{factor[bit_index]}}};
                term_rows[WIDTH*bit_index +: WIDTH] = row << bit_index;
            end
        end
    endfunction

    // Two constant terms of 2^15 and the rounding bit 2^14
    localparam [WIDTH-1:0] CONSTANT = 31'd81920;

    // Register each term's operands apart, to keep the fanout of every bit low.
    // A negated term -x F is taken as (x ^ 1...1) F + F.
    wire [15:0] sample_real = sample[15:0];
    wire [15:0] sample_imag = sample[31:16];
    wire [15:0] term_value [0:3];
    wire [15:0] term_factor [0:3];
    wire [3:0] term_negate = {!negate_second, negate_first, negate_second, negate_first};

    assign term_value[0] = sample_real;
    assign term_value[1] = sample_imag;
    assign term_value[2] = sample_imag;
    assign term_value[3] = sample_real;
    assign term_factor[0] = first_factor;
    assign term_factor[1] = second_factor;
    assign term_factor[2] = first_factor;
    assign term_factor[3] = second_factor;

    reg [15:0] operands [0:3];
    reg [15:0] factors [0:3];
    reg [15:0] corrections [0:3];

    always @(posedge clk) begin
        for (int term = 0; term < 4; term = term + 1) begin
            operands[term] <= term_value[term] ^ {16{term_negate[term]}};
            factors[term] <= term_factor[term];
            corrections[term] <= term_factor[term] & {16{term_negate[term]}};
        end
    end

    // Terms 0 and 1 make the real component, 2 and 3 the imaginary one
    wire [WIDTH*LEAF_ROWS-1:0] leaf_rows [0:1];

    assign leaf_rows[0] = {CONSTANT, {15'd0, corrections[1]}, {15'd0, corrections[0]},
                           term_rows(operands[1], factors[1]), term_rows(operands[0], factors[0])};
    assign leaf_rows[1] = {CONSTANT, {15'd0, corrections[3]}, {15'd0, corrections[2]},
                           term_rows(operands[3], factors[3]), term_rows(operands[2], factors[2])};

    // Reduce the rows of each component to a carry-save set
    reg [WIDTH*SUM_ROWS-1:0] partial_sums [0:1];

    genvar component;
    genvar level;
    genvar group;
    generate
        for (component = 0; component < 2; component = component + 1) begin : g_component
            for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
                localparam COUNT = row_count(level);
                wire [WIDTH*COUNT-1:0] rows;

                if (level == 0) begin : g_leaf
                    assign rows = leaf_rows[component];
                end else begin : g_reduce
                    localparam ABOVE = row_count(level - 1);
                    localparam GROUPS = ABOVE / 3;
                    localparam PASSED = ABOVE % 3;

                    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                        wire [WIDTH-1:0] first = g_level[level - 1].rows[WIDTH*(3*group) +: WIDTH];
                        wire [WIDTH-1:0] second = g_level[level - 1].rows[WIDTH*(3*group + 1) +: WIDTH];
                        wire [WIDTH-1:0] third = g_level[level - 1].rows[WIDTH*(3*group + 2) +: WIDTH];
                        wire [WIDTH-2:0] carry = (WIDTH-1)'(first & second | first & third | second & third);

                        assign rows[WIDTH*(2*group) +: WIDTH] = first ^ second ^ third;
                        assign rows[WIDTH*(2*group + 1) +: WIDTH] = {carry, 1'b0};
                    end

                    if (PASSED != 0) begin : g_pass
                        assign rows[WIDTH*(2*GROUPS) +: WIDTH*PASSED] = g_level[level - 1].rows[WIDTH*(3*GROUPS) +: WIDTH*PASSED];
                    end
                end
            end

            always @(posedge clk) begin
                partial_sums[component] <= g_level[LEVELS].rows;
            end
        end
    endgenerate

    // Add the carry-save rows and keep bits 30 to 15
    reg [WIDTH-1:0] totals [0:1];

    always @(*) begin
        for (int index = 0; index < 2; index = index + 1) begin
            totals[index] = {WIDTH{1'b0}};
            for (int row = 0; row < SUM_ROWS; row = row + 1) begin
                totals[index] = totals[index] + partial_sums[index][WIDTH*row +: WIDTH];
            end
        end
    end

    always @(posedge clk) begin
        product <= {totals[1][30:15], totals[0][30:15]};
    end

endmodule
