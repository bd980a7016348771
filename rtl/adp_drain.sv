`default_nettype none

// Drain of the results. It reads the words of the grid at the head of the results in the order 0 to 511 into a
// buffer of two words and offers them as result beats, lanes 0 and 1 first, each with the group's antenna pair
// and subcarrier and the user's number and carrier. The pointer counts the words read, and at 512 the grid lets
// the results go and the pointer starts again at 0.
module adp_drain (
    input  wire          clk,
    input  wire          rst,

    // Grid
    input  wire          res_valid,
    input  wire  [4:0]   res_user,
    input  wire  [2:0]   res_carrier,
    input  wire  [3:0]   res_rows,
    output logic         drain_rd,
    output logic [9:0]   drain_ptr,
    input  wire          drain_rd_grant,
    input  wire  [127:0] drain_rd_data,

    // Prediction chain
    output logic         drain_valid,
    output logic [63:0]  drain_data,
    output logic [19:0]  drain_side,
    input  wire          drain_take
);

    // Group held by the word at the pointer, as antenna pair and subcarrier. In the words of P3's slots the group
    // follows the slot less the number of stored rows, the inverse of P4's rotation.
    logic [8:0] word;
    logic [3:0] offset;
    logic [8:0] group;
    logic [2:0] antenna;
    logic [5:0] subcarrier;

    assign word       = drain_ptr[8:0];
    assign offset     = {word[7:5], word[3]} - res_rows;
    assign group      = word[8] ? {1'b0, word[7:4], word[2:0], word[3]}
                                : {1'b1, word[0], word[1], word[2], word[4], offset};
    assign antenna    = {group[0], group[1], group[2]};
    assign subcarrier = {group[4:3], group[8:5]};

    // Reads
    logic [1:0]  stored;
    logic        arriving;
    logic [16:0] arriving_meta;

    assign drain_rd = res_valid && !drain_ptr[9] && 2'(stored) + 2'(arriving) < 2'd2;

    always_ff @(posedge clk) begin
        arriving      <= drain_rd && drain_rd_grant;
        arriving_meta <= {res_carrier, res_user, subcarrier, antenna};
        if (drain_rd && drain_rd_grant)
            drain_ptr <= drain_ptr + 10'd1;
        if (drain_ptr[9])
            drain_ptr <= '0;
        if (rst) begin
            arriving  <= 1'b0;
            drain_ptr <= '0;
        end
    end

    // Buffer
    logic [127:0] buffer_data [2];
    logic [16:0]  buffer_meta [2];
    logic         head;
    logic         tail;
    logic         second;
    logic         load;
    logic         pop;

    assign load = (!drain_valid || drain_take) && stored != '0;
    assign pop  = load && second;

    always_ff @(posedge clk) begin
        if (arriving) begin
            buffer_data[tail] <= drain_rd_data;
            buffer_meta[tail] <= arriving_meta;
            tail              <= !tail;
        end
        if (load) begin
            drain_data  <= second ? buffer_data[head][127:64] : buffer_data[head][63:0];
            drain_side  <= {2'b00, buffer_meta[head][16:3], second, buffer_meta[head][2:0]};
            drain_valid <= 1'b1;
            second      <= !second;
            if (second)
                head <= !head;
        end else if (drain_take) begin
            drain_valid <= 1'b0;
        end
        stored <= stored + 2'(arriving) - 2'(pop);
        if (rst) begin
            head        <= 1'b0;
            tail        <= 1'b0;
            second      <= 1'b0;
            stored      <= '0;
            drain_valid <= 1'b0;
        end
    end

    // The chain takes only what is offered
    take_offered : assert property (@(posedge clk) disable iff (rst) !drain_take || drain_valid);

endmodule

`default_nettype wire
