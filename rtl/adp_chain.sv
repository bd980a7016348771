`default_nettype none

// One west-to-east chain of this copy: west pin register, middle register and east pin register, so every beat
// leaves three cycles after it enters. An empty beat in the middle register whose offered slot is set in the slot
// map takes the drain's result beat on its way to the east register. A core reset clears all three stages, so a
// copy in reset passes nothing on and offers no slot.
module adp_chain (
    input  wire         clk,
    input  wire         rst,

    input  wire         in_valid,
    input  wire  [63:0] in_data,
    input  wire  [19:0] in_side,
    output logic        out_valid,
    output logic [63:0] out_data,
    output logic [19:0] out_side,

    // Stages seen by the tap
    output logic        west_valid,
    output logic [19:0] west_side,
    output logic [63:0] middle_data,

    // Slot insert
    input  wire  [15:0] slot_map,
    input  wire         drain_valid,
    input  wire  [63:0] drain_data,
    input  wire  [19:0] drain_side,
    output logic        drain_take
);

    logic [63:0] west_data;
    logic        middle_valid;
    logic [19:0] middle_side;

    assign drain_take = drain_valid && !middle_valid && middle_side[4] && slot_map[middle_side[3:0]];

    always_ff @(posedge clk) begin
        if (rst) begin
            west_valid   <= 1'b0;
            west_data    <= '0;
            west_side    <= '0;
            middle_valid <= 1'b0;
            middle_data  <= '0;
            middle_side  <= '0;
            out_valid    <= 1'b0;
            out_data     <= '0;
            out_side     <= '0;
        end else begin
            west_valid   <= in_valid;
            west_data    <= in_data;
            west_side    <= in_side;
            middle_valid <= west_valid;
            middle_data  <= west_data;
            middle_side  <= west_side;
            if (drain_take) begin
                out_valid <= 1'b1;
                out_data  <= drain_data;
                out_side  <= drain_side;
            end else begin
                out_valid <= middle_valid;
                out_data  <= middle_data;
                out_side  <= middle_side;
            end
        end
    end

endmodule

`default_nettype wire
