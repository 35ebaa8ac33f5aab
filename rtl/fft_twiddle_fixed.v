// FFT twiddle multiplier of stage 10
module fft_twiddle_fixed (
    input clk,
    input rst_n,
    input [31:0] sample,
    input first,
    output reg [31:0] result,
    output reg result_first
);

    // W(256) = k - jk, W(512) = -j wr(0) and W(768) = -k + jk, with k = wr(256)
    wire [14:0] diagonal;
    wire [14:0] axis;
    wire [14:0] unused_diagonal_sine;
    wire [14:0] unused_axis_sine;

    fft_twiddle_rom u_diagonal (
        .index(9'd256),
        .cosine(diagonal),
        .sine(unused_diagonal_sine)
    );

    fft_twiddle_rom u_axis (
        .index(9'd0),
        .cosine(axis),
        .sine(unused_axis_sine)
    );

    // Position in the block of eight
    reg [2:0] position;
    wire [2:0] position_now = first ? 3'd0 : position;

    wire signed [16:0] sample_real = {sample[15], sample[15:0]};
    wire signed [16:0] sample_imag = {sample[31], sample[31:16]};

    // Form the operands that the constant multiplies
    localparam KIND_PASS = 2'd0;
    localparam KIND_AXIS = 2'd1;
    localparam KIND_DIAGONAL = 2'd2;

    reg signed [16:0] operand_real;
    reg signed [16:0] operand_imag;
    reg [1:0] kind;

    always @(posedge clk) begin
        case (position_now)
            3'd3: begin
                operand_real <= sample_imag;
                operand_imag <= -sample_real;
                kind <= KIND_AXIS;
            end
            3'd5: begin
                operand_real <= sample_real + sample_imag;
                operand_imag <= sample_imag - sample_real;
                kind <= KIND_DIAGONAL;
            end
            3'd7: begin
                operand_real <= sample_imag - sample_real;
                operand_imag <= -sample_real - sample_imag;
                kind <= KIND_DIAGONAL;
            end
            default: begin
                operand_real <= sample_real;
                operand_imag <= sample_imag;
                kind <= KIND_PASS;
            end
        endcase
    end

    // Multiply by the constant and round
    wire signed [16:0] axis_factor = {2'b00, axis};
    wire signed [16:0] diagonal_factor = {2'b00, diagonal};

    reg signed [32:0] real_full;
    reg signed [32:0] imag_full;

    always @(*) begin
        case (kind)
            KIND_AXIS: begin
                real_full = 33'(operand_real) * 33'(axis_factor);
                imag_full = 33'(operand_imag) * 33'(axis_factor);
            end
            KIND_DIAGONAL: begin
                real_full = 33'(operand_real) * 33'(diagonal_factor);
                imag_full = 33'(operand_imag) * 33'(diagonal_factor);
            end
            default: begin
                real_full = 33'(operand_real) <<< 15;
                imag_full = 33'(operand_imag) <<< 15;
            end
        endcase
    end

    wire [15:0] real_rounded = 16'((real_full + 33'sd16384) >>> 15);
    wire [15:0] imag_rounded = 16'((imag_full + 33'sd16384) >>> 15);

    always @(posedge clk) begin
        result <= {imag_rounded, real_rounded};
    end

    // Window markers
    reg first_delayed;

    always @(posedge clk) begin
        if (!rst_n) begin
            position <= 3'd0;
            first_delayed <= 1'b0;
            result_first <= 1'b0;
        end else begin
            position <= position_now + 3'd1;
            first_delayed <= first;
            result_first <= first_delayed;
        end
    end

endmodule
