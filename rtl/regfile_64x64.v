// Delay-line register file wrapper
module regfile_64x64 (
    input clk,
    input read_enable,
    input [5:0] read_address,
    input write_enable,
    input [5:0] write_address,
    input [63:0] write_data,
    output [63:0] read_data
);

    fakeregfile_64x64 u_macro (
        .rclk(clk),
        .wclk(clk),
        .ren_in(read_enable),
        .raddr_in(read_address),
        .wen_in(write_enable),
        .waddr_in(write_address),
        .wdata_in(write_data),
        .wmask_in({64{1'b1}}),
        .rdata_out(read_data)
    );

endmodule
