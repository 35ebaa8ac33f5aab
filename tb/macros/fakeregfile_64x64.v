// Simulation model of fakeregfile_64x64
module fakeregfile_64x64 (
    input rclk,
    input wclk,
    input ren_in,
    input [5:0] raddr_in,
    input wen_in,
    input [5:0] waddr_in,
    input [63:0] wdata_in,
    input [63:0] wmask_in,
    output reg [63:0] rdata_out
);

    reg [63:0] memory [0:63];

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
            if (!$value$plusargs("defect_bit=%d", defect_bit) || defect_bit < 0 || defect_bit > 63) begin
                $fatal(1, "%m: +defect_bit must name a data bit from 0 to 63");
            end
            if (!$value$plusargs("defect_value=%d", defect_value) || defect_value < 0 || defect_value > 1) begin
                $fatal(1, "%m: +defect_value must be 0 or 1");
            end
            if (!$value$plusargs("defect_address=%d", defect_address)) begin
                defect_address = -1;
            end else if (defect_address < 0 || defect_address > 63) begin
                $fatal(1, "%m: +defect_address must name a word from 0 to 63");
            end
            if (defect_address < 0) begin
                $display("%m: defect planted, bit %0d stuck at %0d in every word", defect_bit, defect_value);
            end else begin
                $display("%m: defect planted, bit %0d stuck at %0d in word %0d", defect_bit, defect_value, defect_address);
            end
        end
    end

    function [63:0] read_word(input [5:0] address);
        read_word = memory[address];
        if (defect_on && (defect_address < 0 || address == defect_address)) begin
            read_word[defect_bit] = defect_value[0];
        end
    endfunction

    // Write the bits that the mask selects
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read into the output register; a word written at the same edge reads old
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= read_word(raddr_in);
        end
    end

    // Check the delay-line rule of the specification (section "Lanes"): between two reads of a word the word
    // is written, and a read and a write at one edge count as the read first. The model cannot see a reset or
    // a memory test, so 64 idle cycles, which both leave, start the record afresh. Only a clock faster than
    // 1 ns is judged, from its 129th edge on, so that scan shift and the cycles before the first reset pass
    // unjudged. Reads of one word on consecutive edges with no write count as one, because the memory test
    // holds its last read while it drains.
    realtime last_edge = 0.0;
    realtime this_edge;
    integer functional_edges = 0;
    integer idle_edges = 0;
    integer word;
    reg read_since_write [0:63];
    reg held_read = 1'b0;
    reg [5:0] held_word;
    reg reported = 1'b0;

    always @(posedge rclk) begin
        this_edge = $realtime;
        functional_edges = (this_edge - last_edge < 1ns) ? functional_edges + 1 : 0;
        last_edge = this_edge;
        if ((ren_in === 1'b1 && !$isunknown(raddr_in)) || (wen_in === 1'b1 && !$isunknown(waddr_in))) begin
            if (idle_edges >= 64) begin
                for (word = 0; word < 64; word = word + 1) begin
                    read_since_write[word] = 1'b0;
                end
            end
            idle_edges = 0;
            if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
                if (read_since_write[raddr_in] === 1'b1 && functional_edges > 128 && !reported
                    && !(held_read && held_word == raddr_in && wen_in !== 1'b1)) begin
                    $error("%m: word %0d read again with no write since its last read", raddr_in);
                    reported = 1'b1;
                end
                read_since_write[raddr_in] = 1'b1;
            end
            if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
                read_since_write[waddr_in] = 1'b0;
            end
            held_read = ren_in === 1'b1 && wen_in !== 1'b1;
            held_word = raddr_in;
        end else begin
            idle_edges = idle_edges + 1;
            held_read = 1'b0;
        end
    end

endmodule
