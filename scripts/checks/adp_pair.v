// Two abutted adp copies: the west copy's east chain outputs drive the east copy's west chain inputs
module adp_pair (
    input         clk,
    input         rst_n,
    input         apb_pclk,
    input         apb_presetn,
    input  [7:0]  apb_paddr,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [31:0] apb_pwdata,
    output [31:0] west_prdata,
    output        west_pready,
    output        west_pslverr,
    output [31:0] east_prdata,
    output        east_pready,
    output        east_pslverr,
    input         est_in_valid,
    input  [63:0] est_in_data,
    input  [19:0] est_in_side,
    output        est_out_valid,
    output [63:0] est_out_data,
    output [19:0] est_out_side,
    input         pred_in_valid,
    input  [63:0] pred_in_data,
    input  [19:0] pred_in_side,
    output        pred_out_valid,
    output [63:0] pred_out_data,
    output [19:0] pred_out_side,
    input         scan_en,
    input         scan_mode,
    input  [7:0]  scan_in,
    output [7:0]  west_scan_out,
    output [7:0]  east_scan_out
);

    wire        est_valid_link;
    wire [63:0] est_data_link;
    wire [19:0] est_side_link;
    wire        pred_valid_link;
    wire [63:0] pred_data_link;
    wire [19:0] pred_side_link;

    adp u_west (
        .clk(clk), .rst_n(rst_n), .apb_pclk(apb_pclk), .apb_presetn(apb_presetn),
        .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata), .apb_prdata(west_prdata), .apb_pready(west_pready), .apb_pslverr(west_pslverr),
        .est_in_valid(est_in_valid), .est_in_data(est_in_data), .est_in_side(est_in_side),
        .est_out_valid(est_valid_link), .est_out_data(est_data_link), .est_out_side(est_side_link),
        .pred_in_valid(pred_in_valid), .pred_in_data(pred_in_data), .pred_in_side(pred_in_side),
        .pred_out_valid(pred_valid_link), .pred_out_data(pred_data_link), .pred_out_side(pred_side_link),
        .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(west_scan_out)
    );

    adp u_east (
        .clk(clk), .rst_n(rst_n), .apb_pclk(apb_pclk), .apb_presetn(apb_presetn),
        .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata), .apb_prdata(east_prdata), .apb_pready(east_pready), .apb_pslverr(east_pslverr),
        .est_in_valid(est_valid_link), .est_in_data(est_data_link), .est_in_side(est_side_link),
        .est_out_valid(est_out_valid), .est_out_data(est_out_data), .est_out_side(est_out_side),
        .pred_in_valid(pred_valid_link), .pred_in_data(pred_data_link), .pred_in_side(pred_side_link),
        .pred_out_valid(pred_out_valid), .pred_out_data(pred_out_data), .pred_out_side(pred_out_side),
        .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(east_scan_out)
    );

endmodule
