`default_nettype none

// Write side of the transform engine. P2's outputs go to the bin selector, and the outputs of P1, P3 and P4 are
// gathered four at a time into a group and written to the word the pass's map gives. A group is written in the
// cycle after its last output unless the engine reads the same bank then, in which case it takes the next cycle
// in which that bank is not read (at most two cycles late, well before the next group is complete).
module adp_engine_out (
    input  wire          clk,
    input  wire          rst,

    input  wire  [31:0]  y,
    input  wire  [13:0]  y_tag,
    input  wire          read_grid,
    input  wire          p4_grid,
    input  wire  [3:0]   p4_rows,

    // Grid
    input  wire          eng_rd,
    input  wire  [1:0]   eng_rd_bank,
    output logic         eng_wr,
    output logic [1:0]   eng_wr_bank,
    output logic [7:0]   eng_wr_addr,
    output logic [127:0] eng_wr_data,
    output logic         eng_done,
    output logic         eng_done_grid,
    output logic [3:0]   eng_done_rows,

    // Bins
    output logic         p2_valid,
    output logic [10:0]  p2_index,
    output logic [31:0]  p2_value,
    output logic         p2_last
);

    localparam logic [1:0] P2 = 2'd1;
    localparam logic [1:0] P3 = 2'd2;
    localparam logic [1:0] P4 = 2'd3;

    logic        valid;
    logic [1:0]  pass;
    logic [10:0] position;

    assign valid    = y_tag[13];
    assign pass     = y_tag[12:11];
    assign position = y_tag[10:0];

    // Groups
    logic [31:0] lanes [3];
    logic        group_done;

    always_ff @(posedge clk) begin
        if (valid && position[1:0] != 2'd3)
            lanes[position[1:0]] <= y;
    end

    // P3 writes only the kept rows
    assign group_done = valid && pass != P2 && position[1:0] == 2'd3 && (pass != P3 || position[10]);

    // Word of a complete group. P4's groups from 256 on take the slots rotated by the number of stored rows, so
    // that the words of the used slots, whose rows are read last in each quad, are written last.
    logic [8:0] group;
    logic [3:0] slot;
    logic       word_bank;
    logic [7:0] word_addr;

    assign group = position[10:2];
    assign slot  = group[3:0] + p4_rows;

    always_comb begin
        case (pass)
            P3: begin
                word_bank = position[6];
                word_addr = {1'b0, position[9:7], position[5:2]};
            end
            P4: begin
                if (group[8]) begin
                    word_bank = slot[0];
                    word_addr = {1'b0, slot[3:1], group[4], group[5], group[6], group[7]};
                end else begin
                    word_bank = group[0];
                    word_addr = {1'b1, group[7:1]};
                end
            end
            default: begin
                word_bank = group[3];
                word_addr = {group[8:4], group[2:0]};
            end
        endcase
    end

    // Write register
    logic pending;
    logic pending_last;

    assign eng_wr = pending && !(eng_rd && eng_rd_bank == eng_wr_bank);

    always_ff @(posedge clk) begin
        if (group_done) begin
            eng_wr_bank  <= {pass == P4 ? p4_grid : read_grid, word_bank};
            eng_wr_addr  <= word_addr;
            eng_wr_data  <= {y, lanes[2], lanes[1], lanes[0]};
            pending_last <= pass == P4 && group == 9'd511;
        end
        if (group_done)
            pending <= 1'b1;
        else if (eng_wr)
            pending <= 1'b0;
        eng_done      <= eng_wr && pending_last;
        eng_done_grid <= eng_wr_bank[1];
        eng_done_rows <= p4_rows;
        if (rst) begin
            pending  <= 1'b0;
            eng_done <= 1'b0;
        end
    end

    // P2 outputs
    always_ff @(posedge clk) begin
        p2_valid <= valid && pass == P2 && !rst;
        p2_index <= {position[10:6], position[0], position[1], position[2], position[3], position[4], position[5]};
        p2_value <= y;
        p2_last  <= valid && pass == P2 && position == 11'd2047 && !rst;
    end

    // A group never overtakes the one before, and no write waits more than two cycles
    no_overwrite : assert property (@(posedge clk) disable iff (rst) !group_done || !pending || eng_wr);
    short_wait : assert property (@(posedge clk) disable iff (rst)
        !(pending && !eng_wr && $past(pending && !eng_wr) && $past(pending && !eng_wr, 2)));

endmodule

`default_nettype wire
