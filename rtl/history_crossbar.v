// History crossbar
module history_crossbar #(
    parameter LANES = 2,
    parameter BANKS = 8 * LANES
) (
    input clk,
    input rst_n,
    input [LANES-1:0] read_request,
    input [LANES-1:0] read_first,
    input [4*LANES-1:0] read_bank,
    input [8*LANES-1:0] read_row,
    output [LANES-1:0] read_grant,
    output [256*LANES-1:0] read_data,
    input bank_write_request,
    input [3:0] bank_write_bank,
    input [7:0] bank_write_row,
    input [255:0] bank_write_data,
    output bank_write_grant,
    output [BANKS-1:0] bank_enable,
    output [BANKS-1:0] bank_write,
    output [8*BANKS-1:0] bank_row,
    output [255:0] bank_data,
    input [256*BANKS-1:0] bank_read_data,
    input bist_enable,
    input [3:0] bist_bank,
    input bist_data,
    output [BANKS-1:0] bank_granted
);

    // Decode each requester's bank
    wire [BANKS-1:0] lane_hit [0:LANES-1];
    wire [BANKS-1:0] write_hit;
    wire [BANKS-1:0] lane_win [0:LANES-1];
    wire [BANKS-1:0] write_win;

    genvar lane;
    genvar bank;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_decode
            for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
                assign lane_hit[lane][bank] = read_request[lane] && read_bank[4*lane +: 4] == 4'(bank);
            end
        end
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_write_decode
            assign write_hit[bank] = bank_write_request && bank_write_bank == 4'(bank);
        end
    endgenerate

    // Arbitrate each bank: first words, then streaming reads, then the writer
    generate
        if (LANES == 2) begin : g_two_lanes
            wire second_first = read_first[1] && !read_first[0];
            assign lane_win[0] = lane_hit[0] & ~(lane_hit[1] & {BANKS{second_first}});
            assign lane_win[1] = lane_hit[1] & ~(lane_hit[0] & {BANKS{!second_first}});
            assign write_win = write_hit & ~lane_hit[0] & ~lane_hit[1];
        end else begin : g_one_lane
            assign lane_win[0] = lane_hit[0];
            assign write_win = write_hit & ~lane_hit[0];
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_grant
            assign read_grant[lane] = |lane_win[lane];
        end
    endgenerate

    assign bank_write_grant = |write_win;

    // Show each bank's grant to its access check; nothing else reads it
    generate
        if (LANES == 2) begin : g_granted_two
            assign bank_granted = lane_win[0] | lane_win[1] | write_win;
        end else begin : g_granted_one
            assign bank_granted = lane_win[0] | write_win;
        end
    endgenerate

    // Drive the bank pins straight from the arbitration; the bank samples them at the end of the grant cycle
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_pins
            wire [7:0] lane_row;
            wire lane_any;
            if (LANES == 2) begin : g_row_two
                assign lane_row = lane_win[1][bank] ? read_row[15:8] : read_row[7:0];
                assign lane_any = lane_hit[0][bank] || lane_hit[1][bank];
            end else begin : g_row_one
                assign lane_row = read_row[7:0];
                assign lane_any = lane_hit[0][bank];
            end
            assign bank_enable[bank] = rst_n && (write_hit[bank] || lane_any);
            assign bank_write[bank] = rst_n && write_win[bank];
            assign bank_row[8*bank +: 8] = lane_any ? lane_row : bank_write_row;
        end
    endgenerate

    // Share one test data multiplexer among the banks
    assign bank_data = bist_enable ? {256{bist_data}} : bank_write_data;

    // Register the one-hot read selects; the memory test steers lane 0 to its bank
    reg [BANKS-1:0] select [0:LANES-1];

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_select
            always @(posedge clk) begin
                if (!rst_n) begin
                    select[lane] <= '0;
                end else if (lane == 0 && bist_enable) begin
                    select[lane] <= BANKS'(1) << bist_bank;
                end else begin
                    select[lane] <= lane_win[lane];
                end
            end
        end
    endgenerate

    // Return each lane's word through an AND-OR tree that follows the bank floorplan.
    // Pairs face one channel, columns join the north pair and any south pair, halves join two columns.
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_return
            wire [255:0] pair [0:BANKS/2-1];
            wire [255:0] column [0:3];
            wire [255:0] half [0:1];
            genvar pair_index;
            for (pair_index = 0; pair_index < BANKS / 2; pair_index = pair_index + 1) begin : g_pair
                assign pair[pair_index] = ({256{select[lane][2*pair_index]}} & bank_read_data[256*(2*pair_index) +: 256])
                                        | ({256{select[lane][2*pair_index+1]}} & bank_read_data[256*(2*pair_index+1) +: 256]);
            end
            for (pair_index = 0; pair_index < 4; pair_index = pair_index + 1) begin : g_column
                if (BANKS > 8) begin : g_north_south
                    assign column[pair_index] = pair[pair_index] | pair[pair_index+4];
                end else begin : g_north
                    assign column[pair_index] = pair[pair_index];
                end
            end
            assign half[0] = column[0] | column[1];
            assign half[1] = column[2] | column[3];
            assign read_data[256*lane +: 256] = half[0] | half[1];
        end
    endgenerate

endmodule
