// Reset synchronizer
module reset_sync (
    input  clk,
    input  reset_n_in,
    input  entry_ready,
    output reset_n,
    output port_open
);

    reg meta;
    reg sync;
    reg entered;
    reg stage;
    reg held;
    reg open;

    // Pass the pin through two flops
    always @(posedge clk) begin
        meta <= reset_n_in;
        sync <= meta;
    end

    // Enter reset only once entry_ready has been seen with the pin low, and
    // leave it as soon as the pin is high again. A domain that must wait for
    // another to close its port ties entry_ready to that port's closed flag.
    wire request_n = sync | !(entered | entry_ready);

    always @(posedge clk) begin
        entered <= !request_n;
    end

    // Delay the request by two more flops so that port_open sees the change
    // one cycle ahead of reset_n
    always @(posedge clk) begin
        stage <= request_n;
        held  <= stage;
    end

    // Open only while reset_n is high in this, the previous and the next cycle
    always @(posedge clk) begin
        open <= request_n & stage & held;
    end

    assign reset_n   = held;
    assign port_open = open;

endmodule
