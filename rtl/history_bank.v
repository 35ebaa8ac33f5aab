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
    output [255:0] read_data,
    input rst_n,
    input granted
);

    // Select the memory test controls while it runs; its data comes on the shared write bus
    // The enable is held low in reset, because the memory test's select comes from registers that
    // keep their value into the first reset cycle.
    wire sram_enable = rst_n && (bist_enable ? bist_select : enable);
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

    // Hold the checks until the first reset, so that a random start state passes.
    // The reset synchronizer can start with its reset low for up to four edges before the pin's
    // level arrives, so the checks arm only after four consecutive edges in reset.
    reg [3:0] reset_edges = 4'd0;
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        reset_edges <= rst_n ? 4'd0 : {reset_edges[2:0], 1'b1};
        if (reset_edges[3]) begin
            checks_armed <= 1'b1;
        end
    end

    // Check the access rules at the edge at which the SRAM samples its enable.
    // The bank counts as in use when the crossbar grants it to a read or to the writer's word,
    // or when the memory test selects it. The reset is that of the crossbar and the memory test,
    // which drive the bank.
    wire in_use = granted || (bist_enable && bist_select);

    always @(posedge clk) begin
        assert (!checks_armed || !sram_enable || rst_n)
            else $error("%m: history bank enabled in reset, cycle ending at %.3f ns", $realtime);
        assert (!checks_armed || !sram_enable || in_use)
            else $error("%m: history bank enabled in a cycle that does not use it, cycle ending at %.3f ns", $realtime);
    end

endmodule
