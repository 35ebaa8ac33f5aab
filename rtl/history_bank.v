// History bank
module history_bank (
    input clk,
    input enable,
    input write,
    input [7:0] row,
    input [255:0] write_data,
    input bist_enable,
    input bist_select,
    input bist_write,
    input [7:0] bist_address,
    output [255:0] read_data
);

    // Select the memory test controls while it runs; its data comes on the shared write bus
    wire sram_enable = bist_enable ? bist_select : enable;
    wire sram_write = bist_enable ? bist_write : write;
    wire [7:0] sram_address = bist_enable ? bist_address : row;

    sram_256x256 u_sram (
        .clk(clk),
        .enable(sram_enable),
        .write(sram_write),
        .address(sram_address),
        .write_data(write_data),
        .read_data(read_data)
    );

endmodule
