`default_nettype none

// Foshan-ADP: angle-delay channel predictor for one carrier of the row
module adp #(
    parameter int K_MAX = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         apb_pclk,
    input  wire         apb_presetn,

    input  wire  [7:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire  [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  wire         est_in_valid,
    input  wire  [63:0] est_in_data,
    input  wire  [19:0] est_in_side,
    output logic        est_out_valid,
    output logic [63:0] est_out_data,
    output logic [19:0] est_out_side,

    input  wire         pred_in_valid,
    input  wire  [63:0] pred_in_data,
    input  wire  [19:0] pred_in_side,
    output logic        pred_out_valid,
    output logic [63:0] pred_out_data,
    output logic [19:0] pred_out_side,

    // Scan chains are stitched in the layout flow
    input  wire         scan_en,
    input  wire         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    assign scan_out = '0;

    // Resets
    logic rst;
    logic apb_rst;

    adp_reset_sync u_rst_core (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst       (rst)
    );

    adp_reset_sync u_rst_apb (
        .clk       (apb_pclk),
        .rst_n     (apb_presetn),
        .scan_mode (scan_mode),
        .rst       (apb_rst)
    );

    // APB registers and the configuration transfer
    logic [2:0]  apb_carrier;
    logic [15:0] apb_slot_map;
    logic [3:0]  apb_step;
    logic [4:0]  apb_kbins;
    logic        apb_written;
    logic [31:0] apb_status;
    logic [2:0]  cfg_carrier;
    logic [15:0] cfg_slot_map;
    logic [3:0]  cfg_step;
    logic [4:0]  cfg_k;
    logic        cfg_ready;
    logic [15:0] overrun_count;
    logic [15:0] broken_count;

    adp_apb #(
        .K_MAX (K_MAX)
    ) u_apb (
        .apb_pclk    (apb_pclk),
        .apb_rst     (apb_rst),
        .scan_en     (scan_en),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .carrier     (apb_carrier),
        .slot_map    (apb_slot_map),
        .step        (apb_step),
        .kbins       (apb_kbins),
        .written     (apb_written),
        .status      (apb_status)
    );

    adp_cfg_transfer u_cfg (
        .clk           (clk),
        .rst           (rst),
        .apb_pclk      (apb_pclk),
        .apb_rst       (apb_rst),
        .carrier       (apb_carrier),
        .slot_map      (apb_slot_map),
        .step          (apb_step),
        .kbins         (apb_kbins),
        .written       (apb_written),
        .status        (apb_status),
        .cfg_carrier   (cfg_carrier),
        .cfg_slot_map  (cfg_slot_map),
        .cfg_step      (cfg_step),
        .cfg_k         (cfg_k),
        .cfg_ready     (cfg_ready),
        .overrun_count (overrun_count),
        .broken_count  (broken_count)
    );

    // Chains
    logic        est_west_valid;
    logic [19:0] est_west_side;
    logic [63:0] est_middle_data;
    logic        drain_valid;
    logic [63:0] drain_data;
    logic [19:0] drain_side;
    logic        drain_take;

    // The estimate chain inserts nothing, and the tap watches only the estimate chain
    /* verilator lint_off PINCONNECTEMPTY */
    adp_chain u_est (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (est_in_valid),
        .in_data     (est_in_data),
        .in_side     (est_in_side),
        .out_valid   (est_out_valid),
        .out_data    (est_out_data),
        .out_side    (est_out_side),
        .west_valid  (est_west_valid),
        .west_side   (est_west_side),
        .middle_data (est_middle_data),
        .slot_map    (16'd0),
        .drain_valid (1'b0),
        .drain_data  (64'd0),
        .drain_side  (20'd0),
        .drain_take  ()
    );

    adp_chain u_pred (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (pred_in_valid),
        .in_data     (pred_in_data),
        .in_side     (pred_in_side),
        .out_valid   (pred_out_valid),
        .out_data    (pred_out_data),
        .out_side    (pred_out_side),
        .west_valid  (),
        .west_side   (),
        .middle_data (),
        .slot_map    (cfg_slot_map),
        .drain_valid (drain_valid),
        .drain_data  (drain_data),
        .drain_side  (drain_side),
        .drain_take  (drain_take)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Tap and grid
    logic         tap_open;
    logic [4:0]   tap_open_user;
    logic [2:0]   tap_open_carrier;
    logic         grid_open_ok;
    logic         tap_wr;
    logic [8:0]   tap_wr_word;
    logic [127:0] tap_wr_data;
    logic         grid_wr_ok;
    logic         tap_done;
    logic         tap_drop;
    logic         grid_ready;
    logic         ready_grid;
    logic [4:0]   ready_user;
    logic [2:0]   ready_carrier;
    logic         eng_start;
    logic         eng_start_grid;
    logic         eng_rd;
    logic [1:0]   eng_rd_bank;
    logic [7:0]   eng_rd_addr;
    logic [127:0] eng_rd_word;
    logic         eng_wr;
    logic [1:0]   eng_wr_bank;
    logic [7:0]   eng_wr_addr;
    logic [127:0] eng_wr_data;
    logic         eng_done;
    logic         eng_done_grid;
    logic [3:0]   eng_done_rows;
    logic         res_valid;
    logic [4:0]   res_user;
    logic [2:0]   res_carrier;
    logic [3:0]   res_rows;
    logic         drain_rd;
    logic [9:0]   drain_ptr;
    logic         drain_rd_grant;
    logic [127:0] drain_rd_data;

    adp_tap u_tap (
        .clk              (clk),
        .rst              (rst),
        .beat_valid       (est_west_valid),
        .beat_side        (est_west_side),
        .middle_data      (est_middle_data),
        .east_data        (est_out_data),
        .east_side        (est_out_side),
        .cfg_carrier      (cfg_carrier),
        .cfg_ready        (cfg_ready),
        .tap_open         (tap_open),
        .tap_open_user    (tap_open_user),
        .tap_open_carrier (tap_open_carrier),
        .grid_open_ok     (grid_open_ok),
        .tap_wr           (tap_wr),
        .tap_wr_word      (tap_wr_word),
        .tap_wr_data      (tap_wr_data),
        .grid_wr_ok       (grid_wr_ok),
        .tap_done         (tap_done),
        .tap_drop         (tap_drop),
        .overrun_count    (overrun_count),
        .broken_count     (broken_count)
    );

    adp_grid u_grid (
        .clk              (clk),
        .rst              (rst),
        .tap_open         (tap_open),
        .tap_open_user    (tap_open_user),
        .tap_open_carrier (tap_open_carrier),
        .grid_open_ok     (grid_open_ok),
        .tap_wr           (tap_wr),
        .tap_wr_word      (tap_wr_word),
        .tap_wr_data      (tap_wr_data),
        .grid_wr_ok       (grid_wr_ok),
        .tap_done         (tap_done),
        .tap_drop         (tap_drop),
        .grid_ready       (grid_ready),
        .ready_grid       (ready_grid),
        .ready_user       (ready_user),
        .ready_carrier    (ready_carrier),
        .eng_start        (eng_start),
        .eng_start_grid   (eng_start_grid),
        .eng_rd           (eng_rd),
        .eng_rd_bank      (eng_rd_bank),
        .eng_rd_addr      (eng_rd_addr),
        .eng_rd_word      (eng_rd_word),
        .eng_wr           (eng_wr),
        .eng_wr_bank      (eng_wr_bank),
        .eng_wr_addr      (eng_wr_addr),
        .eng_wr_data      (eng_wr_data),
        .eng_done         (eng_done),
        .eng_done_grid    (eng_done_grid),
        .eng_done_rows    (eng_done_rows),
        .res_valid        (res_valid),
        .res_user         (res_user),
        .res_carrier      (res_carrier),
        .res_rows         (res_rows),
        .drain_rd         (drain_rd),
        .drain_ptr        (drain_ptr),
        .drain_rd_grant   (drain_rd_grant),
        .drain_rd_data    (drain_rd_data)
    );

    // Transform engine and drain
    logic         user_start;
    logic [4:0]   user_id;
    logic [2:0]   user_carrier;
    logic [4:0]   user_k;
    logic [3:0]   user_step;
    logic         p2_valid;
    logic [10:0]  p2_index;
    logic [31:0]  p2_value;
    logic         p2_last;
    logic         p3_req;
    logic [10:0]  p3_index;
    logic [31:0]  rows_free;
    logic         bins_final;
    logic [31:0]  row_mask;
    logic         pred_ready;
    logic [31:0]  p3_value;

    adp_engine u_engine (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .grid_ready     (grid_ready),
        .ready_grid     (ready_grid),
        .ready_user     (ready_user),
        .ready_carrier  (ready_carrier),
        .eng_start      (eng_start),
        .eng_start_grid (eng_start_grid),
        .eng_rd         (eng_rd),
        .eng_rd_bank    (eng_rd_bank),
        .eng_rd_addr    (eng_rd_addr),
        .eng_rd_word    (eng_rd_word),
        .eng_wr         (eng_wr),
        .eng_wr_bank    (eng_wr_bank),
        .eng_wr_addr    (eng_wr_addr),
        .eng_wr_data    (eng_wr_data),
        .eng_done       (eng_done),
        .eng_done_grid  (eng_done_grid),
        .eng_done_rows  (eng_done_rows),
        .cfg_k          (cfg_k),
        .cfg_step       (cfg_step),
        .user_start     (user_start),
        .user_id        (user_id),
        .user_carrier   (user_carrier),
        .user_k         (user_k),
        .user_step      (user_step),
        .p2_valid       (p2_valid),
        .p2_index       (p2_index),
        .p2_value       (p2_value),
        .p2_last        (p2_last),
        .p3_req         (p3_req),
        .p3_index       (p3_index),
        .rows_free      (rows_free),
        .bins_final     (bins_final),
        .row_mask       (row_mask),
        .pred_ready     (pred_ready),
        .p3_value       (p3_value)
    );

    adp_drain u_drain (
        .clk            (clk),
        .rst            (rst),
        .res_valid      (res_valid),
        .res_user       (res_user),
        .res_carrier    (res_carrier),
        .res_rows       (res_rows),
        .drain_rd       (drain_rd),
        .drain_ptr      (drain_ptr),
        .drain_rd_grant (drain_rd_grant),
        .drain_rd_data  (drain_rd_data),
        .drain_valid    (drain_valid),
        .drain_data     (drain_data),
        .drain_side     (drain_side),
        .drain_take     (drain_take)
    );

    // Bin selection, prediction and reconstruction
    logic                 kept_done;
    logic [K_MAX-1:0]     kept_valid;
    logic [K_MAX*11-1:0]  kept_index;
    logic [K_MAX*32-1:0]  kept_value;
    logic [31:0]          kept_rows;
    logic                 pred_valid;
    logic                 pred_last;
    logic [3:0]           pred_entry;
    logic [31:0]          pred_value;

    adp_select #(
        .K_MAX (K_MAX)
    ) u_select (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .user_start (user_start),
        .user_k     (user_k),
        .p2_valid   (p2_valid),
        .p2_index   (p2_index),
        .p2_value   (p2_value),
        .p2_last    (p2_last),
        .rows_free  (rows_free),
        .bins_final (bins_final),
        .kept_done  (kept_done),
        .kept_valid (kept_valid),
        .kept_index (kept_index),
        .kept_value (kept_value),
        .kept_rows  (kept_rows)
    );

    adp_predict #(
        .K_MAX (K_MAX)
    ) u_predict (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .user_id      (user_id),
        .user_carrier (user_carrier),
        .user_k       (user_k),
        .user_step    (user_step),
        .kept_done    (kept_done),
        .kept_index   (kept_index),
        .kept_value   (kept_value),
        .pred_valid   (pred_valid),
        .pred_last    (pred_last),
        .pred_entry   (pred_entry),
        .pred_value   (pred_value)
    );

    adp_recon #(
        .K_MAX (K_MAX)
    ) u_recon (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .user_start (user_start),
        .user_k     (user_k),
        .kept_done  (kept_done),
        .kept_valid (kept_valid),
        .kept_index (kept_index),
        .kept_rows  (kept_rows),
        .pred_valid (pred_valid),
        .pred_last  (pred_last),
        .pred_entry (pred_entry),
        .pred_value (pred_value),
        .p3_req     (p3_req),
        .p3_index   (p3_index),
        .row_mask   (row_mask),
        .pred_ready (pred_ready),
        .p3_value   (p3_value)
    );

endmodule

`default_nettype wire
