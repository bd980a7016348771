`default_nettype none

// The engine's pass sequencer takes a ready grid and runs P1, waits 16 cycles, runs P2 and P3, waits 40 cycles and
// runs P4, one sample slot a cycle, and can start the next user right after P4's last slot. For each slot it issues
// the grid read or the P3 request and, two cycles later, the transform's input selection and tag. P3 runs the rows
// that the bin selector has found empty first, lowest first, and then the kept rows in ascending order once the
// predictions are ready, the kept row of rank i going to slot i.
module adp_engine_seq (
    input  wire         clk,
    input  wire         rst,

    // Grid
    input  wire         grid_ready,
    input  wire         ready_grid,
    input  wire  [4:0]  ready_user,
    input  wire  [2:0]  ready_carrier,
    output logic        eng_start,
    output logic        eng_rd,
    output logic [1:0]  eng_rd_bank,
    output logic [7:0]  eng_rd_addr,
    output logic        read_grid,
    output logic        p4_grid,
    output logic [3:0]  p4_rows,

    // Configuration
    input  wire  [4:0]  cfg_k,
    input  wire  [3:0]  cfg_step,

    // Bins
    output logic        user_start,
    output logic [4:0]  user_id,
    output logic [2:0]  user_carrier,
    output logic [4:0]  user_k,
    output logic [3:0]  user_step,
    input  wire  [31:0] rows_free,
    input  wire         bins_final,
    input  wire  [31:0] row_mask,
    input  wire         pred_ready,
    output logic        p3_req,
    output logic [10:0] p3_index,

    // Transform input
    output logic [1:0]  sample_source,
    output logic [1:0]  sample_lane,
    output logic [12:0] sample_tag,

    output logic        active
);

    typedef enum logic [2:0] {
        IDLE,
        P1,
        WAIT12,
        P2,
        P3,
        WAIT34,
        P4
    } phase_t;

    localparam logic [1:0] NONE = 2'd0;
    localparam logic [1:0] GRID = 2'd1;
    localparam logic [1:0] BINS = 2'd2;
    localparam logic [1:0] ZERO = 2'd3;

    phase_t      phase;
    logic [10:0] count;
    logic [5:0]  flush;
    logic        start;

    // P3 rows
    logic [31:0] ran;
    logic [31:0] stored;
    logic [5:0]  rows_run;
    logic [4:0]  kept_count;
    logic        row_active;
    logic [4:0]  row;
    logic        row_kept;
    logic [3:0]  row_slot;
    logic        pick_valid;
    logic [4:0]  pick_row;
    logic        pick_kept;
    logic        row_due;
    logic        row_load;
    logic        row_end;

    // P4 columns
    logic [3:0]  column_slot;

    assign start    = grid_ready && (phase == IDLE || (phase == P4 && count == 11'd2047));
    assign row_due  = ((phase == P2 && count == 11'd2047) || (phase == P3 && (!row_active || count[5:0] == 6'd63)))
                      && rows_run != 6'd32;
    assign row_load = row_due && pick_valid;
    assign row_end  = phase == P3 && row_active && count[5:0] == 6'd63;
    assign active   = phase != IDLE || flush != '0;

    // Next P3 row
    function automatic logic [4:0] lowest(input logic [31:0] rows);
        logic [31:0] first;
        first  = rows & (~rows + 32'd1);
        lowest = '0;
        for (int k = 0; k < 32; k++)
            lowest |= first[k] ? 5'(k) : 5'd0;
    endfunction

    logic [31:0] free_rows;
    logic [31:0] kept_rows;

    assign free_rows = rows_free & ~ran;
    assign kept_rows = row_mask & ~ran;

    always_ff @(posedge clk) begin
        pick_valid <= free_rows != '0 || (bins_final && pred_ready && kept_rows != '0);
        pick_kept  <= free_rows == '0;
        pick_row   <= lowest(free_rows != '0 ? free_rows : kept_rows);
    end

    // Phases
    always_ff @(posedge clk) begin
        user_start <= 1'b0;
        eng_start  <= 1'b0;
        case (phase)
            IDLE: begin
                if (flush != '0)
                    flush <= flush - 6'd1;
            end
            P1: begin
                count <= count + 11'd1;
                if (count == 11'd2047)
                    phase <= WAIT12;
            end
            WAIT12: begin
                count <= count + 11'd1;
                if (count == 11'd15) begin
                    phase <= P2;
                    count <= '0;
                end
            end
            P2: begin
                count <= count + 11'd1;
                if (count == 11'd2047) begin
                    phase      <= P3;
                    row_active <= pick_valid;
                end
            end
            P3: begin
                if (row_active)
                    count[5:0] <= count[5:0] + 6'd1;
                if (row_end && rows_run == 6'd32) begin
                    phase      <= WAIT34;
                    count      <= '0;
                    row_active <= 1'b0;
                end else if (row_due) begin
                    row_active <= pick_valid;
                end
            end
            WAIT34: begin
                count <= count + 11'd1;
                if (count == 11'd39) begin
                    phase       <= P4;
                    count       <= '0;
                    p4_grid     <= read_grid;
                    p4_rows     <= kept_count[3:0];
                    column_slot <= '0;
                end
            end
            P4: begin
                count <= count + 11'd1;
                if (count[4:0] == 5'd31)
                    column_slot <= '0;
                else if (stored[count[4:0]])
                    column_slot <= column_slot + 4'd1;
                if (count == 11'd2047) begin
                    phase <= IDLE;
                    flush <= '1;
                end
            end
            default: phase <= IDLE;
        endcase

        if (row_load) begin
            row            <= pick_row;
            row_kept       <= pick_kept;
            row_slot       <= kept_count[3:0];
            ran[pick_row]  <= 1'b1;
            stored[pick_row] <= pick_kept;
            kept_count     <= kept_count + 5'(pick_kept);
            rows_run       <= rows_run + 6'd1;
            count[5:0]     <= '0;
        end

        if (start) begin
            phase        <= P1;
            count        <= '0;
            read_grid    <= ready_grid;
            user_start   <= 1'b1;
            eng_start    <= 1'b1;
            user_id      <= ready_user;
            user_carrier <= ready_carrier;
            user_k       <= cfg_k;
            user_step    <= cfg_step;
            ran          <= '0;
            stored       <= '0;
            rows_run     <= '0;
            kept_count   <= '0;
            row_active   <= 1'b0;
        end

        if (rst) begin
            phase      <= IDLE;
            flush      <= '0;
            user_start <= 1'b0;
            eng_start  <= 1'b0;
            row_active <= 1'b0;
        end
    end

    // Slot of this cycle
    logic        slot_valid;
    logic        slot_read;
    logic        slot_bank;
    logic [7:0]  slot_addr;
    logic [1:0]  slot_source;
    logic [1:0]  slot_lane;
    logic [12:0] slot_tag;

    always_comb begin
        slot_valid  = 1'b0;
        slot_read   = 1'b0;
        slot_bank   = 1'b0;
        slot_addr   = '0;
        slot_source = GRID;
        slot_lane   = '0;
        slot_tag    = {2'd0, count};
        case (phase)
            P1: begin
                slot_valid = 1'b1;
                slot_read  = !count[0];
                slot_bank  = count[4];
                slot_addr  = {count[10:6], count[3:1]};
                slot_lane  = {count[0], count[5]};
            end
            P2: begin
                slot_valid = 1'b1;
                slot_read  = 1'b1;
                slot_bank  = count[0];
                slot_addr  = {count[5:1], count[6], count[7], count[8]};
                slot_lane  = {count[9], count[10]};
                slot_tag   = {2'd1, count};
            end
            P3: begin
                slot_valid  = row_active;
                slot_source = row_kept ? BINS : ZERO;
                slot_tag    = {2'd2, row_kept, row_slot, count[5:0]};
            end
            P4: begin
                slot_valid  = 1'b1;
                slot_read   = stored[count[4:0]];
                slot_bank   = column_slot[0];
                slot_addr   = {1'b0, column_slot[3:1], count[7], count[8], count[9], count[10]};
                slot_source = slot_read ? GRID : ZERO;
                slot_lane   = {count[5], count[6]};
                slot_tag    = {2'd3, count};
            end
            default: ;
        endcase
    end

    // Requests, and the input selection two cycles later
    logic [1:0]  request_source;
    logic [1:0]  request_lane;
    logic [12:0] request_tag;
    logic [1:0]  middle_source;
    logic [1:0]  middle_lane;
    logic [12:0] middle_tag;

    always_ff @(posedge clk) begin
        eng_rd         <= slot_read && !rst;
        eng_rd_bank    <= {read_grid, slot_bank};
        eng_rd_addr    <= slot_addr;
        p3_req         <= slot_valid && slot_source == BINS && !rst;
        p3_index       <= {row, count[5:0]};
        request_source <= slot_valid && !rst ? slot_source : NONE;
        request_lane   <= slot_lane;
        request_tag    <= slot_tag;
        middle_source  <= rst ? NONE : request_source;
        middle_lane    <= request_lane;
        middle_tag     <= request_tag;
        sample_source  <= rst ? NONE : middle_source;
        sample_lane    <= middle_lane;
        sample_tag     <= middle_tag;
    end

    // Kept rows take one slot each and P4 finds exactly the rows P3 stored
    slots_fit : assert property (@(posedge clk) disable iff (rst) !row_load || !pick_kept || kept_count < 5'd16);
    mask_matches : assert property (@(posedge clk) disable iff (rst)
        !(phase == WAIT34 && count == '0) || !bins_final || stored == row_mask);

endmodule

`default_nettype wire
