// Simulation model of fakeram7_256x256
module fakeram7_256x256 (
    input clk,
    input ce_in,
    input we_in,
    input [7:0] addr_in,
    input [255:0] wd_in,
    output reg [255:0] rd_out
);

    reg [255:0] memory [0:255];

    // Stuck bit chosen at run time
    // The instance whose name contains +memory_defect reads bit +defect_bit as +defect_value, in the word
    // +defect_address or, without it, in every word. Without +memory_defect the model reads as before.
    string  defect_instance;
    string  instance_name;
    integer defect_bit;
    integer defect_value;
    integer defect_address;
    integer position;
    reg     defect_on = 1'b0;

    initial begin
        instance_name = $sformatf("%m");
        if ($value$plusargs("memory_defect=%s", defect_instance) && defect_instance.len() > 0) begin
            for (position = 0; position + defect_instance.len() <= instance_name.len(); position = position + 1) begin
                if (instance_name.substr(position, position + defect_instance.len() - 1) == defect_instance) begin
                    defect_on = 1'b1;
                end
            end
        end
        if (defect_on) begin
            if (!$value$plusargs("defect_bit=%d", defect_bit) || defect_bit < 0 || defect_bit > 255) begin
                $fatal(1, "%m: +defect_bit must name a data bit from 0 to 255");
            end
            if (!$value$plusargs("defect_value=%d", defect_value) || defect_value < 0 || defect_value > 1) begin
                $fatal(1, "%m: +defect_value must be 0 or 1");
            end
            if (!$value$plusargs("defect_address=%d", defect_address)) begin
                defect_address = -1;
            end else if (defect_address < 0 || defect_address > 255) begin
                $fatal(1, "%m: +defect_address must name a word from 0 to 255");
            end
            if (defect_address < 0) begin
                $display("%m: defect planted, bit %0d stuck at %0d in every word", defect_bit, defect_value);
            end else begin
                $display("%m: defect planted, bit %0d stuck at %0d in word %0d", defect_bit, defect_value, defect_address);
            end
        end
    end

    function [255:0] read_word(input [7:0] address);
        read_word = memory[address];
        if (defect_on && (defect_address < 0 || address == defect_address)) begin
            read_word[defect_bit] = defect_value[0];
        end
    endfunction

    // Write, or read into the output register
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= read_word(addr_in);
            end
        end
    end

    // Check the bank rule of the specification (section "History crossbar"): one row is read in at most four
    // consecutive cycles, two for each of up to two lanes. Only a clock faster than 1 ns is judged, from its
    // 129th edge on, so that scan shift and the cycles before the first reset pass unjudged.
    realtime last_edge = 0.0;
    realtime this_edge;
    integer functional_edges = 0;
    integer row_reads = 0;
    reg [7:0] read_row;
    reg reported = 1'b0;

    always @(posedge clk) begin
        this_edge = $realtime;
        functional_edges = (this_edge - last_edge < 1ns) ? functional_edges + 1 : 0;
        last_edge = this_edge;
        if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
            row_reads = (row_reads > 0 && addr_in == read_row) ? row_reads + 1 : 1;
            read_row = addr_in;
        end else begin
            row_reads = 0;
        end
        if (row_reads > 4 && functional_edges > 128 && !reported) begin
            $error("%m: row %0d read in %0d consecutive cycles", read_row, row_reads);
            reported = 1'b1;
        end
    end

endmodule
