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

    // The product is (rnd(zr X a + zi Y b, 15), rnd(zi X a - zr Y b, 15)), where a and b are the signs
    wire signed [15:0] sample_real = sample[15:0];
    wire signed [15:0] sample_imag = sample[31:16];
    wire signed [23:0] real_wide = {{8{sample_real[15]}}, sample_real};
    wire signed [23:0] imag_wide = {{8{sample_imag[15]}}, sample_imag};
    wire signed [23:0] first_high = {16'd0, first_factor[15:8]};
    wire signed [23:0] first_low = {16'd0, first_factor[7:0]};
    wire signed [23:0] second_high = {16'd0, second_factor[15:8]};
    wire signed [23:0] second_low = {16'd0, second_factor[7:0]};

    // Half products of 16 by 8 bits, exact in 24 bits
    wire signed [23:0] real_first_high = real_wide * first_high;
    wire signed [23:0] real_first_low = real_wide * first_low;
    wire signed [23:0] imag_second_high = imag_wide * second_high;
    wire signed [23:0] imag_second_low = imag_wide * second_low;
    wire signed [23:0] imag_first_high = imag_wide * first_high;
    wire signed [23:0] imag_first_low = imag_wide * first_low;
    wire signed [23:0] real_second_high = real_wide * second_high;
    wire signed [23:0] real_second_low = real_wide * second_low;

    // Complement the terms to be subtracted; their carries are added with the rounding constant
    wire [23:0] first_mask = {24{negate_first}};
    wire [23:0] second_mask = {24{negate_second}};

    reg [23:0] real_terms [0:3];
    reg [23:0] imag_terms [0:3];
    reg [1:0] real_negations;
    reg [1:0] imag_negations;

    always @(posedge clk) begin
        real_terms[0] <= real_first_high ^ first_mask;
        real_terms[1] <= real_first_low ^ first_mask;
        real_terms[2] <= imag_second_high ^ second_mask;
        real_terms[3] <= imag_second_low ^ second_mask;
        imag_terms[0] <= imag_first_high ^ first_mask;
        imag_terms[1] <= imag_first_low ^ first_mask;
        imag_terms[2] <= real_second_high ^ ~second_mask;
        imag_terms[3] <= real_second_low ^ ~second_mask;
        real_negations <= {1'b0, negate_first} + {1'b0, negate_second};
        imag_negations <= {1'b0, negate_first} + {1'b0, !negate_second};
    end

    // A complemented pair h 256 + l stands for -(h 256 + l) - 257; rnd(v, 15) adds 2^14
    wire [32:0] real_correction = 33'd16384 + {23'd0, real_negations, 6'd0, real_negations};
    wire [32:0] imag_correction = 33'd16384 + {23'd0, imag_negations, 6'd0, imag_negations};

    wire [15:0] real_total = 16'(({{1{real_terms[0][23]}}, real_terms[0], 8'd0}
                                 + {{9{real_terms[1][23]}}, real_terms[1]}
                                 + {{1{real_terms[2][23]}}, real_terms[2], 8'd0}
                                 + {{9{real_terms[3][23]}}, real_terms[3]}
                                 + real_correction) >> 15);
    wire [15:0] imag_total = 16'(({{1{imag_terms[0][23]}}, imag_terms[0], 8'd0}
                                 + {{9{imag_terms[1][23]}}, imag_terms[1]}
                                 + {{1{imag_terms[2][23]}}, imag_terms[2], 8'd0}
                                 + {{9{imag_terms[3][23]}}, imag_terms[3]}
                                 + imag_correction) >> 15);

    always @(posedge clk) begin
        product <= {imag_total, real_total};
    end

endmodule
