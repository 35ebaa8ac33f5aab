// FFT stage with a flip-flop delay line
module fft_stage_flop #(
    parameter STAGE = 6,
    parameter LEAD = 0
) (
    input clk,
    input rst_n,
    input [31:0] sample,
    input first,
    output [31:0] result,
    output result_first,
    output lead
);

    localparam DELAY = 1 << (11 - STAGE);

    // Every second step of the line holds the complement, because the kit's flip-flops
    // have an inverted output only; an odd-length line gives its output back inverted.
    reg [32*DELAY-1:0] line;
    wire [31:0] feedback;
    wire [31:0] delayed = (DELAY % 2 == 0) ? ~line[32*DELAY-1 -: 32] : line[32*DELAY-1 -: 32];

    fft_butterfly #(
        .DELAY(DELAY),
        .ROTATE(STAGE % 2 == 0),
        .LEAD(LEAD)
    ) u_butterfly (
        .clk(clk),
        .rst_n(rst_n),
        .sample(sample),
        .first(first),
        .delayed(delayed),
        .feedback(feedback),
        .result(result),
        .result_first(result_first),
        .lead(lead)
    );

    // Shift the delay line
    generate
        if (DELAY == 1) begin : g_single
            always @(posedge clk) begin
                line <= feedback;
            end
        end else begin : g_shift
            always @(posedge clk) begin
                line <= {~line[32*DELAY-33:0], feedback};
            end
        end
    endgenerate

endmodule
