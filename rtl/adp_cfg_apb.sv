`default_nettype none

// APB side of the configuration transfer and of the status return. A transfer copies every register into the
// held word and raises the request; it starts after an APB reset, after any register write and while the core
// asks for a reload, once the previous handshake has ended. Status words from the core are taken in as they come.
module adp_cfg_apb (
    input  wire         apb_pclk,
    input  wire         apb_rst,

    input  wire  [2:0]  carrier,
    input  wire  [15:0] slot_map,
    input  wire  [3:0]  step,
    input  wire  [4:0]  kbins,
    input  wire         written,
    output logic [31:0] status,

    // Crossings
    output logic        request,
    output logic [27:0] hold,
    input  wire         acknowledge,
    input  wire         reload,
    input  wire         status_request,
    input  wire  [31:0] status_hold,
    output logic        status_acknowledge
);

    logic acknowledge_sync;
    logic reload_sync;
    logic status_request_sync;

    adp_sync u_sync_acknowledge (
        .clk (apb_pclk),
        .rst (apb_rst),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    adp_sync u_sync_reload (
        .clk (apb_pclk),
        .rst (apb_rst),
        .d   (reload),
        .q   (reload_sync)
    );

    adp_sync u_sync_status_request (
        .clk (apb_pclk),
        .rst (apb_rst),
        .d   (status_request),
        .q   (status_request_sync)
    );

    // Configuration handshake
    logic pending;
    logic start;

    assign start = !request && !acknowledge_sync && (pending || reload_sync);

    always_ff @(posedge apb_pclk) begin
        if (apb_rst) begin
            pending <= 1'b1;
            request <= 1'b0;
        end else begin
            pending <= written || (pending && !start);
            request <= start || (request && !acknowledge_sync);
        end
    end

    // A write in the cycle of the copy is sent by the next transfer
    always_ff @(posedge apb_pclk) begin
        if (start)
            hold <= {kbins, step, slot_map, carrier};
    end

    // Status handshake
    always_ff @(posedge apb_pclk) begin
        if (apb_rst) begin
            status_acknowledge <= 1'b0;
            status             <= '0;
        end else begin
            status_acknowledge <= status_request_sync;
            if (status_request_sync && !status_acknowledge)
                status <= status_hold;
        end
    end

endmodule

`default_nettype wire
