// Reset synchronizer
module reset_sync (
    input  clk,
    input  reset_n_in,
    output reset_n,
    output port_open
);

    reg meta;
    reg sync;
    reg stage;
    reg held;
    reg open;

    // Pass the pin through two flops, then delay it by two more so that
    // port_open can see the change one cycle ahead of reset_n.
    always @(posedge clk) begin
        meta  <= reset_n_in;
        sync  <= meta;
        stage <= sync;
        held  <= stage;
    end

    // Open only while reset_n is high in this, the previous and the next cycle
    always @(posedge clk) begin
        open <= sync & stage & held;
    end

    assign reset_n   = held;
    assign port_open = open;

endmodule
