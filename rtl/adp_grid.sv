`default_nettype none

// The two grids (A in banks 0 and 1, B in banks 2 and 3) and their owners. Each grid is empty, filling, ready or
// busy, and may hold results besides while it is empty or filling. The tap fills an empty grid, preferring one
// without results, and may write a word of a grid with results once the drain has read it. The engine takes a
// ready grid and owns both its banks until its last write, and the drain reads the grids with results in the
// order the engine finished them, whenever the tap does not write the same bank.
module adp_grid (
    input  wire          clk,
    input  wire          rst,

    // Tap
    input  wire          tap_open,
    input  wire  [4:0]   tap_open_user,
    input  wire  [2:0]   tap_open_carrier,
    output logic         grid_open_ok,
    input  wire          tap_wr,
    input  wire  [8:0]   tap_wr_word,
    input  wire  [127:0] tap_wr_data,
    output logic         grid_wr_ok,
    input  wire          tap_done,
    input  wire          tap_drop,

    // Engine
    output logic         grid_ready,
    output logic         ready_grid,
    output logic [4:0]   ready_user,
    output logic [2:0]   ready_carrier,
    input  wire          eng_start,
    input  wire          eng_start_grid,
    input  wire          eng_rd,
    input  wire  [1:0]   eng_rd_bank,
    input  wire  [7:0]   eng_rd_addr,
    output logic [127:0] eng_rd_word,
    input  wire          eng_wr,
    input  wire  [1:0]   eng_wr_bank,
    input  wire  [7:0]   eng_wr_addr,
    input  wire  [127:0] eng_wr_data,
    input  wire          eng_done,
    input  wire          eng_done_grid,
    input  wire  [3:0]   eng_done_rows,

    // Drain
    output logic         res_valid,
    output logic [4:0]   res_user,
    output logic [2:0]   res_carrier,
    output logic [3:0]   res_rows,
    input  wire          drain_rd,
    input  wire  [9:0]   drain_ptr,
    output logic         drain_rd_grant,
    output logic [127:0] drain_rd_data
);

    typedef enum logic [1:0] {
        EMPTY,
        FILLING,
        READY,
        BUSY
    } grid_state_t;

    grid_state_t [1:0] state;
    logic [1:0]  results;
    logic        older;
    logic        tap_grid;
    logic        filling;
    logic [7:0]  fill_info [2];
    logic [11:0] result_info [2];
    logic        res_grid;

    // Drain order
    assign res_valid   = results != '0;
    assign res_grid    = results == 2'b11 ? older : results[1];
    assign res_user    = result_info[res_grid][4:0];
    assign res_carrier = result_info[res_grid][7:5];
    assign res_rows    = result_info[res_grid][11:8];

    // Tap opens and writes
    logic [1:0] empty;
    logic [1:0] clean;
    logic       open_grid;
    logic       tap_write;

    assign empty        = {state[1] == EMPTY, state[0] == EMPTY};
    assign clean        = empty & ~results;
    assign grid_open_ok = empty != '0;
    assign open_grid    = clean[0] ? 1'b0 : clean[1] ? 1'b1 : empty == 2'b11 ? res_grid : empty[1];
    assign grid_wr_ok   = !results[tap_grid] || (res_grid == tap_grid && drain_ptr > {1'b0, tap_wr_word});
    assign tap_write    = tap_wr && filling && grid_wr_ok;

    // Engine start
    assign grid_ready    = state[0] == READY || state[1] == READY;
    assign ready_grid    = state[0] != READY;
    assign ready_user    = fill_info[ready_grid][4:0];
    assign ready_carrier = fill_info[ready_grid][7:5];

    // Ownership
    always_ff @(posedge clk) begin
        if (tap_open && grid_open_ok) begin
            state[open_grid]     <= FILLING;
            fill_info[open_grid] <= {tap_open_carrier, tap_open_user};
            tap_grid             <= open_grid;
            filling              <= 1'b1;
        end
        if (filling && tap_done) begin
            state[tap_grid] <= READY;
            filling         <= 1'b0;
        end
        if (filling && tap_drop) begin
            state[tap_grid] <= EMPTY;
            filling         <= 1'b0;
        end
        if (eng_start)
            state[eng_start_grid] <= BUSY;
        if (eng_done) begin
            state[eng_done_grid]       <= EMPTY;
            results[eng_done_grid]     <= 1'b1;
            result_info[eng_done_grid] <= {eng_done_rows, fill_info[eng_done_grid]};
            older                      <= results[!eng_done_grid] ? !eng_done_grid : eng_done_grid;
        end
        if (res_valid && drain_ptr == 10'd512)
            results[res_grid] <= 1'b0;
        if (rst) begin
            state[0] <= EMPTY;
            state[1] <= EMPTY;
            results  <= '0;
            filling  <= 1'b0;
        end
    end

    // Banks
    logic [3:0]   bank_engine;
    logic [3:0]   bank_tap;
    logic [3:0]   bank_drain;
    logic [1:0]   drain_bank;
    logic [127:0] rdata [4];

    assign drain_bank     = {res_grid, drain_ptr[3]};
    assign drain_rd_grant = drain_rd && !bank_tap[drain_bank] && !bank_engine[drain_bank];

    for (genvar b = 0; b < 4; b++) begin : banks
        logic       engine_read;
        logic       engine_write;
        logic       ce;
        logic       we;
        logic [7:0] addr;

        assign engine_read     = eng_rd && eng_rd_bank == 2'(b);
        assign engine_write    = eng_wr && eng_wr_bank == 2'(b);
        assign bank_engine[b]  = engine_read || engine_write;
        assign bank_tap[b]     = tap_write && {tap_grid, tap_wr_word[3]} == 2'(b);
        assign bank_drain[b]   = drain_rd_grant && drain_bank == 2'(b);
        assign ce              = bank_engine[b] || bank_tap[b] || bank_drain[b];
        assign we              = engine_write || bank_tap[b];

        always_comb begin
            if (engine_read)
                addr = eng_rd_addr;
            else if (engine_write)
                addr = eng_wr_addr;
            else if (bank_tap[b])
                addr = {tap_wr_word[8:4], tap_wr_word[2:0]};
            else
                addr = {drain_ptr[8:4], drain_ptr[2:0]};
        end

        adp_sram_256x128 u_bank (
            .clk   (clk),
            .ce    (ce),
            .we    (we),
            .addr  (addr),
            .wdata (engine_write ? eng_wr_data : tap_wr_data),
            .rdata (rdata[b])
        );
    end

    // Read data: the engine's word is held in a register, the drain takes its own
    logic       engine_read_last;
    logic [1:0] engine_bank_last;
    logic [1:0] drain_bank_last;

    always_ff @(posedge clk) begin
        engine_read_last <= eng_rd;
        engine_bank_last <= eng_rd_bank;
        drain_bank_last  <= drain_bank;
        if (engine_read_last)
            eng_rd_word <= rdata[engine_bank_last];
    end

    assign drain_rd_data = rdata[drain_bank_last];

    // Each owner stays within its grid, and the tap reports one event at a time
    engine_owns : assert property (@(posedge clk) disable iff (rst)
        (!eng_rd || state[eng_rd_bank[1]] == BUSY) && (!eng_wr || state[eng_wr_bank[1]] == BUSY));
    engine_one_access : assert property (@(posedge clk) disable iff (rst)
        !(eng_rd && eng_wr && eng_rd_bank == eng_wr_bank));
    tap_fills : assert property (@(posedge clk) disable iff (rst) !tap_write || state[tap_grid] == FILLING);
    drain_results : assert property (@(posedge clk) disable iff (rst) !drain_rd || res_valid);
    start_ready : assert property (@(posedge clk) disable iff (rst) !eng_start || state[eng_start_grid] == READY);
    tap_serial : assert property (@(posedge clk) disable iff (rst) !(tap_open && (tap_done || tap_drop)));

endmodule

`default_nettype wire
