`default_nettype none

// Configuration transfer from the APB registers into the core, and status return from the core
module adp_cfg_transfer (
    input  wire         clk,
    input  wire         rst,
    input  wire         apb_pclk,
    input  wire         apb_rst,

    // APB registers
    input  wire  [2:0]  carrier,
    input  wire  [15:0] slot_map,
    input  wire  [3:0]  step,
    input  wire  [4:0]  kbins,
    input  wire         written,
    output logic [31:0] status,

    // Core
    output logic [2:0]  cfg_carrier,
    output logic [15:0] cfg_slot_map,
    output logic [3:0]  cfg_step,
    output logic [4:0]  cfg_k,
    output logic        cfg_ready,
    input  wire  [15:0] overrun_count,
    input  wire  [15:0] broken_count
);

    logic        request;
    logic [27:0] hold;
    logic        acknowledge;
    logic        reload;
    logic        status_request;
    logic [31:0] status_hold;
    logic        status_acknowledge;

    adp_cfg_apb u_apb_side (
        .apb_pclk           (apb_pclk),
        .apb_rst            (apb_rst),
        .carrier            (carrier),
        .slot_map           (slot_map),
        .step               (step),
        .kbins              (kbins),
        .written            (written),
        .status             (status),
        .request            (request),
        .hold               (hold),
        .acknowledge        (acknowledge),
        .reload             (reload),
        .status_request     (status_request),
        .status_hold        (status_hold),
        .status_acknowledge (status_acknowledge)
    );

    adp_cfg_core u_core_side (
        .clk                (clk),
        .rst                (rst),
        .cfg_carrier        (cfg_carrier),
        .cfg_slot_map       (cfg_slot_map),
        .cfg_step           (cfg_step),
        .cfg_k              (cfg_k),
        .cfg_ready          (cfg_ready),
        .overrun_count      (overrun_count),
        .broken_count       (broken_count),
        .request            (request),
        .hold               (hold),
        .acknowledge        (acknowledge),
        .reload             (reload),
        .status_request     (status_request),
        .status_hold        (status_hold),
        .status_acknowledge (status_acknowledge)
    );

endmodule

`default_nettype wire
