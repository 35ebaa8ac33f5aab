// Ingress receiver
module ingress_rx (
    input         clk,
    input         rst_n,
    input         port_open,

    input         s_axis_tvalid,
    output        s_axis_tready,
    input  [63:0] s_axis_tdata,
    input  [8:0]  s_axis_tuser,
    input         s_axis_tlast,

    output        write_valid,
    output [73:0] write_data,
    input  [4:0]  write_used
);

    reg        ready;
    reg        hold_valid;
    reg [73:0] hold_data;

    // Capture every beat straight from the pins
    always @(posedge clk) begin
        hold_data <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end

    always @(posedge clk) begin
        if (!rst_n)
            hold_valid <= 1'b0;
        else
            hold_valid <= s_axis_tvalid & ready;
    end

    // Open only when a beat taken in the next cycle still finds a free entry.
    // The count assumes a beat in every cycle that ready is high, so tvalid
    // stays off this path.
    wire [5:0] committed = {1'b0, write_used} + {5'd0, hold_valid} + {5'd0, ready};

    always @(posedge clk) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= port_open & (committed <= 6'd15);
    end

    // Close the port with port_open, one cycle before this side enters reset
    assign s_axis_tready = ready & port_open;
    assign write_valid   = hold_valid;
    assign write_data    = hold_data;

endmodule
