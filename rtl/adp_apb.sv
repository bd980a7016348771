`default_nettype none

// APB slave with the configuration registers, STATUS and INFO. Every access completes without a wait state
// except while the APB reset is asserted. An error leaves every register as it was.
module adp_apb #(
    parameter int K_MAX = 16
) (
    input  wire         apb_pclk,
    input  wire         apb_rst,
    input  wire         scan_en,

    // The byte address bits and the upper write data bits are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [7:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire  [31:0] apb_pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic [2:0]  carrier,
    output logic [15:0] slot_map,
    output logic [3:0]  step,
    output logic [4:0]  kbins,
    output logic        written,
    input  wire  [31:0] status
);

    // Register offsets, by word
    localparam logic [5:0] CARRIER = 6'd0;
    localparam logic [5:0] SLOTMAP = 6'd1;
    localparam logic [5:0] STEP    = 6'd2;
    localparam logic [5:0] KBINS   = 6'd3;
    localparam logic [5:0] STATUS  = 6'd4;
    localparam logic [5:0] INFO    = 6'd5;

    logic [5:0] index;
    logic       k_legal;
    logic       error;

    assign index   = apb_paddr[7:2];
    assign k_legal = apb_pwdata[4:0] != 5'd0 && apb_pwdata[4:0] <= 5'(K_MAX);

    // Read data and errors
    always_comb begin
        apb_prdata = '0;
        error      = 1'b0;
        case (index)
            CARRIER: apb_prdata[2:0]  = carrier;
            SLOTMAP: apb_prdata[15:0] = slot_map;
            STEP:    apb_prdata[3:0]  = step;
            KBINS: begin
                apb_prdata[4:0] = kbins;
                error           = apb_pwrite && !k_legal;
            end
            STATUS: begin
                apb_prdata = status;
                error      = apb_pwrite;
            end
            INFO: begin
                apb_prdata[4:0] = 5'(K_MAX);
                error           = apb_pwrite;
            end
            default: error = 1'b1;
        endcase
    end

    assign apb_pready  = !apb_rst;
    assign apb_pslverr = apb_psel && apb_penable && error;
    assign written     = apb_psel && apb_penable && apb_pready && apb_pwrite && !error;

    // Registers. Their clock runs only for a legal write or the reset, so the offset alone selects the register.
    logic register_clk;

    adp_clock_gate u_gate (
        .clk     (apb_pclk),
        .en      (written || apb_rst),
        .test_en (scan_en),
        .gclk    (register_clk)
    );

    always_ff @(posedge register_clk) begin
        if (apb_rst) begin
            carrier  <= '0;
            slot_map <= '0;
            step     <= 4'd2;
            kbins    <= 5'(K_MAX);
        end else begin
            case (index)
                CARRIER: carrier  <= apb_pwdata[2:0];
                SLOTMAP: slot_map <= apb_pwdata[15:0];
                STEP:    step     <= apb_pwdata[3:0];
                default: kbins    <= apb_pwdata[4:0];
            endcase
        end
    end

endmodule

`default_nettype wire
