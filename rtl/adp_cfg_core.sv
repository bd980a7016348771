`default_nettype none

// Core side of the configuration transfer and of the status return. The held word is taken when the request
// arrives, and the acknowledge follows the request. After a core reset the reload request stays up until a
// transfer has landed, and the tap takes no user before then. The drop counts go back in a continuous handshake.
module adp_cfg_core (
    input  wire         clk,
    input  wire         rst,

    output logic [2:0]  cfg_carrier,
    output logic [15:0] cfg_slot_map,
    output logic [3:0]  cfg_step,
    output logic [4:0]  cfg_k,
    output logic        cfg_ready,
    input  wire  [15:0] overrun_count,
    input  wire  [15:0] broken_count,

    // Crossings
    input  wire         request,
    input  wire  [27:0] hold,
    output logic        acknowledge,
    output logic        reload,
    output logic        status_request,
    output logic [31:0] status_hold,
    input  wire         status_acknowledge
);

    logic request_sync;
    logic status_acknowledge_sync;

    adp_sync u_sync_request (
        .clk (clk),
        .rst (rst),
        .d   (request),
        .q   (request_sync)
    );

    adp_sync u_sync_status_acknowledge (
        .clk (clk),
        .rst (rst),
        .d   (status_acknowledge),
        .q   (status_acknowledge_sync)
    );

    // Configuration handshake
    logic take;

    assign take      = request_sync && !acknowledge;
    assign cfg_ready = !reload;

    always_ff @(posedge clk) begin
        if (rst) begin
            acknowledge  <= 1'b0;
            reload       <= 1'b1;
            cfg_slot_map <= '0;
        end else begin
            acknowledge <= request_sync;
            if (take) begin
                reload       <= 1'b0;
                cfg_slot_map <= hold[18:3];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            cfg_carrier <= hold[2:0];
            cfg_step    <= hold[22:19];
            cfg_k       <= hold[27:23];
        end
    end

    // Status handshake: a new word whenever the previous one has been acknowledged and released
    always_ff @(posedge clk) begin
        if (rst)
            status_request <= 1'b0;
        else
            status_request <= !status_acknowledge_sync;
    end

    always_ff @(posedge clk) begin
        if (!status_request && !status_acknowledge_sync)
            status_hold <= {broken_count, overrun_count};
    end

endmodule

`default_nettype wire
