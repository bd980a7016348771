`default_nettype none

// Transform engine: the pass sequencer, the six-stage transform and the write side, on a clock that runs while a
// grid waits, while a user is under way and for 63 cycles after its last sample slot. The pipeline depth beyond
// the delay lines is R = 19: outputs 4q to 4q+3 of a transform whose first sample is read in cycle c are written
// in cycle c + N + 2 + R + 4q, or a cycle or two later where the engine reads the same bank then. A user's results
// are complete in its grid when eng_done pulses.
module adp_engine (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    // Grid
    input  wire          grid_ready,
    input  wire          ready_grid,
    input  wire  [4:0]   ready_user,
    input  wire  [2:0]   ready_carrier,
    output logic         eng_start,
    output logic         eng_start_grid,
    output logic         eng_rd,
    output logic [1:0]   eng_rd_bank,
    output logic [7:0]   eng_rd_addr,
    input  wire  [127:0] eng_rd_word,
    output logic         eng_wr,
    output logic [1:0]   eng_wr_bank,
    output logic [7:0]   eng_wr_addr,
    output logic [127:0] eng_wr_data,
    output logic         eng_done,
    output logic         eng_done_grid,
    output logic [3:0]   eng_done_rows,

    // Configuration
    input  wire  [4:0]   cfg_k,
    input  wire  [3:0]   cfg_step,

    // Bins
    output logic         user_start,
    output logic [4:0]   user_id,
    output logic [2:0]   user_carrier,
    output logic [4:0]   user_k,
    output logic [3:0]   user_step,
    output logic         p2_valid,
    output logic [10:0]  p2_index,
    output logic [31:0]  p2_value,
    output logic         p2_last,
    output logic         p3_req,
    output logic [10:0]  p3_index,
    input  wire  [31:0]  rows_free,
    input  wire          bins_final,
    input  wire  [31:0]  row_mask,
    input  wire          pred_ready,
    input  wire  [31:0]  p3_value
);

    // Clock
    logic gclk;
    logic active;

    adp_clock_gate u_gate (
        .clk     (clk),
        .en      (rst || active || grid_ready),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Sequencer
    logic        read_grid;
    logic        p4_grid;
    logic [3:0]  p4_rows;
    logic [1:0]  sample_source;
    logic [1:0]  sample_lane;
    logic [12:0] sample_tag;

    assign eng_start_grid = read_grid;

    adp_engine_seq u_seq (
        .clk           (gclk),
        .rst           (rst),
        .grid_ready    (grid_ready),
        .ready_grid    (ready_grid),
        .ready_user    (ready_user),
        .ready_carrier (ready_carrier),
        .eng_start     (eng_start),
        .eng_rd        (eng_rd),
        .eng_rd_bank   (eng_rd_bank),
        .eng_rd_addr   (eng_rd_addr),
        .read_grid     (read_grid),
        .p4_grid       (p4_grid),
        .p4_rows       (p4_rows),
        .cfg_k         (cfg_k),
        .cfg_step      (cfg_step),
        .user_start    (user_start),
        .user_id       (user_id),
        .user_carrier  (user_carrier),
        .user_k        (user_k),
        .user_step     (user_step),
        .rows_free     (rows_free),
        .bins_final    (bins_final),
        .row_mask      (row_mask),
        .pred_ready    (pred_ready),
        .p3_req        (p3_req),
        .p3_index      (p3_index),
        .sample_source (sample_source),
        .sample_lane   (sample_lane),
        .sample_tag    (sample_tag),
        .active        (active)
    );

    // Transform
    logic [31:0] y;
    logic [13:0] y_tag;

    adp_fft u_fft (
        .clk      (gclk),
        .rst      (rst),
        .source   (sample_source),
        .lane     (sample_lane),
        .tag      (sample_tag),
        .word     (eng_rd_word),
        .p3_value (p3_value),
        .y        (y),
        .y_tag    (y_tag)
    );

    // Writes and P2 outputs
    adp_engine_out u_out (
        .clk           (gclk),
        .rst           (rst),
        .y             (y),
        .y_tag         (y_tag),
        .read_grid     (read_grid),
        .p4_grid       (p4_grid),
        .p4_rows       (p4_rows),
        .eng_rd        (eng_rd),
        .eng_rd_bank   (eng_rd_bank),
        .eng_wr        (eng_wr),
        .eng_wr_bank   (eng_wr_bank),
        .eng_wr_addr   (eng_wr_addr),
        .eng_wr_data   (eng_wr_data),
        .eng_done      (eng_done),
        .eng_done_grid (eng_done_grid),
        .eng_done_rows (eng_done_rows),
        .p2_valid      (p2_valid),
        .p2_index      (p2_index),
        .p2_value      (p2_value),
        .p2_last       (p2_last)
    );

    // Nothing is left in the transform when the clock stops
    drained : assert property (@(posedge clk) disable iff (rst) active || grid_ready || (!y_tag[13] && !eng_wr));

endmodule

`default_nettype wire
