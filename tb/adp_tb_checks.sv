`default_nettype none

// Core configuration changes only in the cycle after a take of the transfer
module adp_cfg_take_check (
    input wire       clk,
    input wire       rst,
    input wire       request_sync,
    input wire       acknowledge,
    input wire [2:0] cfg_carrier,
    input wire [3:0] cfg_step,
    input wire [4:0] cfg_k
);

    logic take;

    assign take = request_sync && !acknowledge;

    config_after_take : assert property (@(posedge clk) disable iff (rst)
        $changed({cfg_k, cfg_step, cfg_carrier}) |-> $past(take))
        else $error("core configuration changed without a take of the transfer");

endmodule

// The selector's clock stops while it has no work
module adp_select_gate_check (
    input wire clk,
    input wire gclk,
    input wire rst,
    input wire scan_en,
    input wire user_start,
    input wire p2_valid
);

    // Cycles since the last input
    logic [3:0] idle;

    always_ff @(posedge clk) begin
        if (rst || scan_en || user_start || p2_valid)
            idle <= '0;
        else if (idle != '1)
            idle <= idle + 4'd1;
    end

    // Eight cycles leave room for the four stages behind P2's output
    stopped_when_idle : assert property (@(posedge gclk) disable iff (rst || scan_en)
        idle < 4'd8 || user_start || p2_valid)
        else $error("selector clock runs after %0d idle cycles", $sampled(idle));

endmodule

// A row is free only once all 64 of its bins have entered the sorter
module adp_rows_free_check (
    input wire        gclk,
    input wire        rst,
    input wire        user_start,
    input wire        key_valid,
    input wire [10:0] key_index,
    input wire [31:0] rows_free
);

    logic [6:0]  entered [32];
    logic [31:0] complete;

    always_ff @(posedge gclk) begin
        if (rst || user_start) begin
            for (int row = 0; row < 32; row++)
                entered[row] <= '0;
        end else if (key_valid) begin
            entered[key_index[10:6]] <= entered[key_index[10:6]] + 7'd1;
        end
    end

    always_comb begin
        for (int row = 0; row < 32; row++)
            complete[row] = entered[row] == 7'd64;
    end

    free_after_last_bin : assert property (@(posedge gclk) disable iff (rst)
        (rows_free & ~complete) == '0)
        else $error("rows %h free before all their bins entered the sorter",
               $sampled(rows_free) & ~$sampled(complete));

endmodule

// STATUS takes the core's word only once the APB side's synchronizer has carried the core's request
module adp_status_copy_check (
    input wire        apb_pclk,
    input wire        apb_rst,
    input wire        rst,
    input wire        status_request,
    input wire [31:0] status_hold,
    input wire        status_acknowledge,
    input wire [31:0] status
);

    // A core reset drops the request under a handshake in flight, so the check rests for a few APB cycles. The
    // reset may be shorter than an APB cycle, so it is caught asynchronously.
    logic [2:0] since_core_reset;

    always_ff @(posedge apb_pclk or posedge rst) begin
        if (rst)
            since_core_reset <= '0;
        else if (since_core_reset != '1)
            since_core_reset <= since_core_reset + 3'd1;
    end

    // The request must be up at both synchronizer edges and at the edge of the copy
    copy_under_request : assert property (@(posedge apb_pclk) disable iff (apb_rst || since_core_reset != '1)
        $rose(status_acknowledge) |->
            $past(status_request, 1) && $past(status_request, 2) && $past(status_request, 3) &&
            status == $past(status_hold))
        else $error("STATUS copied from a status request that the synchronizer had not carried");

endmodule

`default_nettype wire

// Checks in the RTL modules
bind adp_cfg_core adp_cfg_take_check u_take_check (.*);
bind adp_select adp_select_gate_check u_gate_check (.*);
bind adp_select adp_rows_free_check u_rows_free_check (.*);
bind adp_cfg_transfer adp_status_copy_check u_status_copy_check (.*);
