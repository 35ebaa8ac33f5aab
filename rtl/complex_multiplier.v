// Complex multiplier with rounding
module complex_multiplier #(
    parameter FIRST_BITS = 16,
    parameter SECOND_BITS = 16
) (
    input clk,
    input [31:0] sample,
    input [FIRST_BITS-1:0] first_factor,
    input [SECOND_BITS-1:0] second_factor,
    input negate_first,
    input negate_second,
    output reg [31:0] product
);

    // The product is (rnd(zr X a + zi Y b, 15), rnd(zi X a - zr Y b, 15)), where a and b are the signs.
    // Both components are exact sums taken mod 2^31, of which bits 30 to 15 are kept.
    localparam WIDTH = 31;
    localparam LEAF_ROWS = FIRST_BITS + SECOND_BITS + 3;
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

    // Partial products of one term x' F, from the complemented operand x' = x ^ n and a
    // factor F of BITS bits. The sign bit of each row is inverted in place of its extension,
    // which leaves -2^(i+15) for row i; the sum of these joins the constant row.
    function automatic [WIDTH*16-1:0] term_rows(input [15:0] operand, input [15:0] factor, input integer bits);
        reg [WIDTH-1:0] row;
        begin
            term_rows = {(WIDTH*16){1'b0}};
            for (int bit_index = 0; bit_index < bits; bit_index = bit_index + 1) begin
                row = {15'd0, !(operand[15] && factor[bit_index]), operand[14:0] & {15{factor[bit_index]}}};
                term_rows[WIDTH*bit_index +: WIDTH] = row << bit_index;
            end
        end
    endfunction

    // Add the offsets -2^15 (2^B - 1) of both terms and the rounding bit 2^14, mod 2^31
    function automatic [WIDTH-1:0] constant_row(input integer first_bits, input integer second_bits);
        reg [WIDTH:0] total;
        begin
            total = (1 << 14) - (((1 << first_bits) - 1) << 15) - (((1 << second_bits) - 1) << 15);
            constant_row = total[WIDTH-1:0];
        end
    endfunction

    localparam [WIDTH-1:0] CONSTANT = constant_row(FIRST_BITS, SECOND_BITS);

    // Register each term's operand apart, to keep the fanout of every bit low. Terms 0 and 2
    // share the first factor and its correction, and terms 1 and 3 the second factor.
    // A negated term -x F is taken as (x ^ 1...1) F + F.
    wire [15:0] sample_real = sample[15:0];
    wire [15:0] sample_imag = sample[31:16];
    wire [15:0] term_value [0:3];
    wire [3:0] term_negate = {!negate_second, negate_first, negate_second, negate_first};

    assign term_value[0] = sample_real;
    assign term_value[1] = sample_imag;
    assign term_value[2] = sample_imag;
    assign term_value[3] = sample_real;

    reg [15:0] operands [0:3];
    reg [FIRST_BITS-1:0] first_held;
    reg [SECOND_BITS-1:0] second_held;
    reg [FIRST_BITS-1:0] first_correction;
    reg [SECOND_BITS-1:0] second_corrections [0:1];

    always @(posedge clk) begin
        for (int term = 0; term < 4; term = term + 1) begin
            operands[term] <= term_value[term] ^ {16{term_negate[term]}};
        end
        first_held <= first_factor;
        second_held <= second_factor;
        first_correction <= first_factor & {FIRST_BITS{negate_first}};
        second_corrections[0] <= second_factor & {SECOND_BITS{negate_second}};
        second_corrections[1] <= second_factor & {SECOND_BITS{!negate_second}};
    end

    // Terms 0 and 1 make the real component, 2 and 3 the imaginary one
    wire [WIDTH*LEAF_ROWS-1:0] leaf_rows [0:1];
    wire [WIDTH*16-1:0] first_rows [0:1];
    wire [WIDTH*16-1:0] second_rows [0:1];

    assign first_rows[0] = term_rows(operands[0], 16'(first_held), FIRST_BITS);
    assign second_rows[0] = term_rows(operands[1], 16'(second_held), SECOND_BITS);
    assign first_rows[1] = term_rows(operands[2], 16'(first_held), FIRST_BITS);
    assign second_rows[1] = term_rows(operands[3], 16'(second_held), SECOND_BITS);

    assign leaf_rows[0] = {CONSTANT, WIDTH'(second_corrections[0]), WIDTH'(first_correction),
                           second_rows[0][WIDTH*SECOND_BITS-1:0], first_rows[0][WIDTH*FIRST_BITS-1:0]};
    assign leaf_rows[1] = {CONSTANT, WIDTH'(second_corrections[1]), WIDTH'(first_correction),
                           second_rows[1][WIDTH*SECOND_BITS-1:0], first_rows[1][WIDTH*FIRST_BITS-1:0]};

    // Find the bits of each level's rows that can be 1, from the leaf rows' widths and the
    // constant. Bits that are always 0 get no register in the carry-save set.
    function automatic [WIDTH*LEAF_ROWS-1:0] live_bits(input integer level);
        reg [WIDTH*LEAF_ROWS-1:0] masks;
        reg [WIDTH*LEAF_ROWS-1:0] reduced;
        reg [WIDTH-1:0] first;
        reg [WIDTH-1:0] second;
        reg [WIDTH-1:0] third;
        integer count;
        integer groups;
        begin
            masks = {(WIDTH*LEAF_ROWS){1'b0}};
            for (int row = 0; row < FIRST_BITS; row = row + 1) begin
                masks[WIDTH*row +: WIDTH] = WIDTH'(32'hffff) << row;
            end
            for (int row = 0; row < SECOND_BITS; row = row + 1) begin
                masks[WIDTH*(FIRST_BITS + row) +: WIDTH] = WIDTH'(32'hffff) << row;
            end
            masks[WIDTH*(FIRST_BITS + SECOND_BITS) +: WIDTH] = WIDTH'((1 << FIRST_BITS) - 1);
            masks[WIDTH*(FIRST_BITS + SECOND_BITS + 1) +: WIDTH] = WIDTH'((1 << SECOND_BITS) - 1);
            masks[WIDTH*(FIRST_BITS + SECOND_BITS + 2) +: WIDTH] = CONSTANT;
            count = LEAF_ROWS;
            for (int step = 0; step < level; step = step + 1) begin
                groups = count / 3;
                reduced = {(WIDTH*LEAF_ROWS){1'b0}};
                for (int group = 0; group < groups; group = group + 1) begin
                    first = masks[WIDTH*(3*group) +: WIDTH];
                    second = masks[WIDTH*(3*group + 1) +: WIDTH];
                    third = masks[WIDTH*(3*group + 2) +: WIDTH];
                    reduced[WIDTH*(2*group) +: WIDTH] = first | second | third;
                    reduced[WIDTH*(2*group + 1) +: WIDTH] = (first & second | first & third | second & third) << 1;
                end
                for (int row = 0; row < count % 3; row = row + 1) begin
                    reduced[WIDTH*(2*groups + row) +: WIDTH] = masks[WIDTH*(3*groups + row) +: WIDTH];
                end
                masks = reduced;
                count = groups * 2 + count % 3;
            end
            live_bits = masks;
        end
    endfunction

    localparam [WIDTH*LEAF_ROWS-1:0] LIVE_ROWS = live_bits(LEVELS);
    localparam [WIDTH*SUM_ROWS-1:0] LIVE = LIVE_ROWS[WIDTH*SUM_ROWS-1:0];

    // Reduce the rows of each component to a carry-save set
    wire [WIDTH*SUM_ROWS-1:0] partial_sums [0:1];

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

            // Register the live bits of the set
            wire [WIDTH*SUM_ROWS-1:0] sums;

            for (genvar bit_index = 0; bit_index < WIDTH*SUM_ROWS; bit_index = bit_index + 1) begin : g_sum_bit
                if (LIVE[bit_index]) begin : g_live
                    reg partial_sum;

                    always @(posedge clk) begin
                        partial_sum <= g_level[LEVELS].rows[bit_index];
                    end

                    assign sums[bit_index] = partial_sum;
                end else begin : g_zero
                    assign sums[bit_index] = 1'b0;
                end
            end

            assign partial_sums[component] = sums;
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
