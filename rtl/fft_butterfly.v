// FFT butterfly stage
module fft_butterfly #(
    parameter DELAY = 1024,
    parameter ROTATE = 0,
    parameter LEAD = 0
) (
    input clk,
    input rst_n,
    input [31:0] sample,
    input first,
    input [31:0] delayed,
    output [31:0] feedback,
    output reg [31:0] result,
    output reg result_first,
    output reg lead
);

    localparam SHIFT = $clog2(DELAY);
    localparam COUNT_BITS = SHIFT + 2;
    localparam [COUNT_BITS-1:0] OUTPUT_POSITION = COUNT_BITS'(DELAY);
    localparam [COUNT_BITS-1:0] LEAD_POSITION = COUNT_BITS'(DELAY - LEAD);

    // Position of the input sample in its window
    reg [COUNT_BITS-1:0] position;
    reg pending;

    wire [COUNT_BITS-1:0] position_now = first ? {COUNT_BITS{1'b0}} : position;
    wire starting = first || pending;
    wire combine = position_now[SHIFT];
    wire turn = (ROTATE != 0) && position_now[SHIFT] && position_now[SHIFT+1];

    // Split the operands; the lower input of a turned pair is multiplied by -j
    wire signed [15:0] upper_real = delayed[15:0];
    wire signed [15:0] upper_imag = delayed[31:16];
    wire signed [15:0] lower_real = turn ? sample[31:16] : sample[15:0];
    wire signed [15:0] lower_imag = turn ? sample[15:0] : sample[31:16];

    // Halving sums and differences, rounded
    wire [15:0] real_sum = 16'(({upper_real[15], upper_real} + {lower_real[15], lower_real} + 17'sd1) >>> 1);
    wire [15:0] real_difference = 16'(({upper_real[15], upper_real} - {lower_real[15], lower_real} + 17'sd1) >>> 1);
    wire [15:0] imag_plus = 16'(({upper_imag[15], upper_imag} + {lower_imag[15], lower_imag} + 17'sd1) >>> 1);
    wire [15:0] imag_minus = 16'(({upper_imag[15], upper_imag} - {lower_imag[15], lower_imag} + 17'sd1) >>> 1);

    // A turned lower input is (i, -r), so its imaginary sum and difference swap
    wire [15:0] imag_sum = turn ? imag_minus : imag_plus;
    wire [15:0] imag_difference = turn ? imag_plus : imag_minus;

    wire [31:0] sum = {imag_sum, real_sum};
    wire [31:0] difference = {imag_difference, real_difference};

    assign feedback = combine ? difference : sample;

    // Output register and window markers
    always @(posedge clk) begin
        result <= combine ? sum : delayed;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            position <= {COUNT_BITS{1'b0}};
            pending <= 1'b0;
            result_first <= 1'b0;
            lead <= 1'b0;
        end else begin
            position <= position_now + 1'b1;
            pending <= starting && position_now != OUTPUT_POSITION;
            result_first <= starting && position_now == OUTPUT_POSITION;
            lead <= (LEAD != 0) && starting && position_now == LEAD_POSITION;
        end
    end

endmodule
