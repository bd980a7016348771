// Self-checking top-level testbench of adp, one scenario a run (+test=NAME)
`timescale 1ns/1ps

module adp_tb;

  localparam int BEATS = 1024;
  localparam int MAX_GRIDS = 96;
  localparam int MAX_BLOCKS = 16;
  localparam int MAX_ENTRIES = 32;
  localparam int MAX_SCRIPT = 96;
  localparam int MAP_GRACE = 300;
  localparam int PRINT_LIMIT = 30;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int STALL_CYCLES = 40000;

  localparam bit [7:0] A_CARRIER = 8'h00;
  localparam bit [7:0] A_SLOTMAP = 8'h04;
  localparam bit [7:0] A_STEP = 8'h08;
  localparam bit [7:0] A_KBINS = 8'h0C;
  localparam bit [7:0] A_STATUS = 8'h10;
  localparam bit [7:0] A_INFO = 8'h14;

  // entry kinds and send modes, as the vector generator writes them
  localparam int DROP = 0;
  localparam int KEPT = 1;
  localparam int CUT = 2;
  localparam int M_GAP = 1;
  localparam int M_REPEAT = 2;
  localparam int M_OTHER = 3;
  localparam int M_EARLY = 4;
  localparam int M_STRAY = 5;
  localparam int M_SPAN = 6;

  // Head modes: every slot offered and empty; a row where other copies fill the slots outside head_ours; the
  // same with one in sixteen of our slots not offered
  localparam int HEAD_ALL = 0;
  localparam int HEAD_GAPS = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic est_in_valid = 1'b0;
  logic [63:0] est_in_data = '0;
  logic [19:0] est_in_side = '0;
  logic est_out_valid;
  logic [63:0] est_out_data;
  logic [19:0] est_out_side;
  logic pred_in_valid = 1'b0;
  logic [63:0] pred_in_data = '0;
  logic [19:0] pred_in_side = '0;
  logic pred_out_valid;
  logic [63:0] pred_out_data;
  logic [19:0] pred_out_side;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  adp dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .est_in_valid(est_in_valid),
    .est_in_data(est_in_data),
    .est_in_side(est_in_side),
    .est_out_valid(est_out_valid),
    .est_out_data(est_out_data),
    .est_out_side(est_out_side),
    .pred_in_valid(pred_in_valid),
    .pred_in_data(pred_in_data),
    .pred_in_side(pred_in_side),
    .pred_out_valid(pred_out_valid),
    .pred_out_data(pred_out_data),
    .pred_out_side(pred_out_side),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 0.941;
  int clk_high_ps = 470;
  int clk_low_ps = 471;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.941;
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  // 5 ns APB clock, phase chosen to stay clear of clk edges at the start
  initial begin
    #1.3;
    forever #2.5 apb_pclk = ~apb_pclk;
  end

  // Failures
  int errors = 0;
  int cycle = 0;
  string test_name = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("FAIL %0t cycle %0d: %s", $realtime, cycle, text);
    else if (errors == PRINT_LIMIT + 1)
      $display("FAIL further failures not printed");
  endfunction

  // Pseudo-random streams (xorshift), the same in every simulator
  int unsigned est_seed = 32'h1234_5678;
  int unsigned head_seed = 32'h9E37_79B9;
  int unsigned side_seed = 32'h2545_F491;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit [63:0] random64(ref int unsigned state);
    bit [31:0] high;
    high = next_random(state);
    return {high, next_random(state)};
  endfunction

  // Vectors
  logic [63:0] grid_mem [0:MAX_GRIDS*BEATS-1];
  logic [63:0] result_mem [0:MAX_BLOCKS*BEATS-1];
  logic [63:0] plan_mem [0:MAX_ENTRIES+MAX_SCRIPT];

  typedef struct {
    int grid;
    int user;
    int carrier;
    int k;
    int step;
    int kind;
    bit zero;
    bit noconfig;
    int block;
    int rows;
    int mode;
    int param;
  } entry_t;

  entry_t entries [MAX_ENTRIES];
  int entry_count = 0;
  int script_count = 0;
  int vector_k_max = 0;

  function automatic entry_t decode(logic [63:0] word);
    entry_t entry;
    entry.grid = int'(word[9:0]);
    entry.user = int'(word[14:10]);
    entry.carrier = int'(word[17:15]);
    entry.k = int'(word[22:18]);
    entry.step = int'(word[26:23]);
    entry.kind = int'(word[28:27]);
    entry.zero = word[29];
    entry.noconfig = word[30];
    entry.block = int'(word[43:32]);
    entry.rows = int'(word[47:44]);
    entry.mode = int'(word[51:48]);
    entry.param = int'(word[61:52]);
    return entry;
  endfunction

  // Expected result blocks, in the order the users leave
  int expected [$];
  int expected_beat = 0;
  bit block_started [MAX_ENTRIES];
  bit block_done [MAX_ENTRIES];
  int block_last_cycle [MAX_ENTRIES];
  int in_flight = 0;

  task automatic load_vectors();
    string prefix;
    prefix = {"tb/vectors/", test_name};
    $readmemh("tb/vectors/grids.hex", grid_mem);
    $readmemh({prefix, ".plan.hex"}, plan_mem);
    $readmemh({prefix, ".results.hex"}, result_mem);
    if (plan_mem[0][63:48] !== 16'hAD50) begin
      fail({"no vectors for run ", test_name});
      finish();
      return;
    end
    vector_k_max = int'(plan_mem[0][47:40]);
    entry_count = int'(plan_mem[0][39:32]);
    script_count = int'(plan_mem[0][31:16]);
    if (entry_count > MAX_ENTRIES || script_count > MAX_SCRIPT || int'(plan_mem[0][15:0]) > MAX_GRIDS) begin
      fail("vectors larger than the testbench's arrays");
      finish();
      return;
    end
    for (int e = 0; e < MAX_ENTRIES; e++) begin
      block_started[e] = 1'b0;
      block_done[e] = 1'b0;
      block_last_cycle[e] = 0;
    end
    for (int e = 0; e < entry_count; e++) begin
      entries[e] = decode(plan_mem[e + 1]);
      if (entries[e].kind == KEPT || entries[e].kind == CUT)
        expected.push_back(e);
    end
  endtask

  // Result sideband from the drain order; rows is the number of angle rows that hold kept bins, modulo 16
  function automatic bit [3:0] reverse4(bit [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  function automatic bit [2:0] reverse3(bit [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  function automatic bit [19:0] result_side(int beat, int user, int carrier, int rows);
    int word;
    int bank;
    int address;
    int group;
    int position;
    bit [5:0] subcarrier;
    bit [3:0] antenna;
    word = beat >> 1;
    bank = (word >> 3) & 1;
    address = 8 * (word >> 4) + (word & 7);
    if (address >= 128)
      group = 2 * (address - 128) + bank;
    else
      group = 256 + 16 * int'(reverse4(4'(address))) + ((2 * (address >> 4) + bank - rows) & 15);
    position = group >> 3;
    subcarrier = 6'(16 * (position & 3) + (position >> 2));
    antenna = 4'(int'(reverse3(3'(group))) + 8 * (beat & 1));
    return {2'b00, 3'(carrier), 5'(user), subcarrier, antenna};
  endfunction

  // Register model
  int reg_carrier = 0;
  bit [15:0] reg_slotmap = '0;
  int reg_step = 2;
  int reg_k = 16;
  int k_max = 16;
  int expect_overrun = 0;
  int expect_broken = 0;

  // Slot map as the core may use it: the old map is allowed for a while after a change
  bit [15:0] map_now = '0;
  bit [15:0] map_before = '0;
  int map_grace_until = 0;

  function automatic void map_change(bit [15:0] value);
    map_before = (cycle < map_grace_until) ? (map_before | map_now) : map_now;
    map_now = value;
    map_grace_until = cycle + MAP_GRACE;
  endfunction

  function automatic bit slot_allowed(int slot);
    return map_now[slot] || (map_before[slot] && cycle < map_grace_until);
  endfunction

  // Core clock edge: record, check, drive
  int core_rise_edges = 0;
  int last_progress = 0;
  bit reset_edge [4] = '{1, 1, 1, 1};
  logic [84:0] est_in_seen [4];
  logic [84:0] pred_in_seen [4];

  typedef struct {
    int at;
    logic [63:0] data;
    logic [19:0] side;
    logic valid;
  } beat_t;

  beat_t own_queue [$];
  beat_t pred_queue [$];
  int decoy_carrier = -1;
  int head_mode = HEAD_ALL;
  bit [15:0] head_ours = 16'hFFFF;

  always @(posedge clk) begin
    logic [84:0] est_out_now;
    logic [84:0] pred_out_now;
    cycle = cycle + 1;
    if (!rst_n) begin
      core_rise_edges = 0;
      reset_edge[cycle & 3] = 1'b1;
    end else begin
      if (core_rise_edges < 3)
        core_rise_edges++;
      reset_edge[cycle & 3] = core_rise_edges <= 2;
    end
    est_in_seen[cycle & 3] = {est_in_valid, est_in_data, est_in_side};
    pred_in_seen[cycle & 3] = {pred_in_valid, pred_in_data, pred_in_side};
    est_out_now = {est_out_valid, est_out_data, est_out_side};
    pred_out_now = {pred_out_valid, pred_out_data, pred_out_side};

    if (cycle > 8)
      check_chains(est_out_now, pred_out_now);
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not end");
      finish();
    end
    if (expected.size() == 0 || (pred_out_valid === 1'b1 && pred_in_seen[(cycle - 3) & 3][84] === 1'b0))
      last_progress = cycle;
    else if (cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("watchdog: no result beat for %0d cycles (send %0d at beat %0d)", STALL_CYCLES, expected[0],
                     expected_beat));
      finish();
    end

    drive_est();
    drive_pred();
  end

  task automatic check_chains(logic [84:0] est_out_now, logic [84:0] pred_out_now);
    logic [84:0] est_in_then;
    logic [84:0] pred_in_then;
    est_in_then = est_in_seen[(cycle - 3) & 3];
    pred_in_then = pred_in_seen[(cycle - 3) & 3];
    if (reset_edge[(cycle - 1) & 3]) begin
      if (est_out_now !== '0)
        fail($sformatf("est_out not low in core reset: %h", est_out_now));
      if (pred_out_now !== '0)
        fail($sformatf("pred_out not low in core reset: %h", pred_out_now));
    end else if (reset_edge[(cycle - 2) & 3] || reset_edge[(cycle - 3) & 3]) begin
      if (est_out_valid !== 1'b0)
        fail("est_out passes a beat taken in core reset");
      if (pred_out_valid !== 1'b0 || pred_out_side[4] !== 1'b0)
        fail("pred_out passes a beat or offers a slot taken in core reset");
    end else begin
      if (est_out_now !== est_in_then)
        fail($sformatf("est_out %h, expected %h from three cycles before", est_out_now, est_in_then));
      check_pred(pred_in_then, pred_out_now);
    end
  endtask

  task automatic check_pred(logic [84:0] in_beat, logic [84:0] out_beat);
    int slot;
    if (in_beat[84] === 1'b1) begin
      if (out_beat !== in_beat)
        fail($sformatf("pred_out %h, valid beat %h not passed unchanged", out_beat, in_beat));
    end else if (out_beat !== in_beat) begin
      if (out_beat[84] !== 1'b1) begin
        fail($sformatf("pred_out %h, empty beat %h changed", out_beat, in_beat));
      end else begin
        slot = int'(in_beat[3:0]);
        if (in_beat[4] !== 1'b1)
          fail($sformatf("filled a beat of slot %0d that was not offered", slot));
        else if (!slot_allowed(slot))
          fail($sformatf("filled slot %0d outside the slot map %h", slot, map_now));
        check_result(out_beat[83:20], out_beat[19:0]);
      end
    end
  endtask

  int result_errors = 0;
  int result_beats = 0;
  int own_beats = 0;

  task automatic check_result(logic [63:0] data, logic [19:0] side);
    int e;
    logic [63:0] want_data;
    logic [19:0] want_side;
    if (expected.size() == 0) begin
      fail($sformatf("result beat %h %h with no user expected", data, side));
      return;
    end
    e = expected[0];

    // a block that never starts is reported once, and the next one is tried
    if (expected_beat == 0 && expected.size() > 1 &&
        side !== result_side(0, entries[e].user, entries[e].carrier, entries[e].rows) &&
        side === result_side(0, entries[expected[1]].user, entries[expected[1]].carrier,
                             entries[expected[1]].rows)) begin
      fail($sformatf("results of send %0d (user %0d) missing", e, entries[e].user));
      block_started[e] = 1'b1;
      block_done[e] = 1'b1;
      void'(expected.pop_front());
      in_flight--;
      e = expected[0];
    end
    want_side = result_side(expected_beat, entries[e].user, entries[e].carrier, entries[e].rows);
    want_data = entries[e].zero ? '0 : result_mem[entries[e].block * BEATS + expected_beat];
    if (data !== want_data || side !== want_side) begin
      result_errors++;
      fail($sformatf("send %0d result beat %0d: got %h side %h, expected %h side %h", e, expected_beat, data,
                     side, want_data, want_side));
    end
    if (expected_beat == 0)
      block_started[e] = 1'b1;
    expected_beat++;
    result_beats++;
    if (expected_beat == BEATS) begin
      block_done[e] = 1'b1;
      block_last_cycle[e] = cycle;
      void'(expected.pop_front());
      expected_beat = 0;
      in_flight--;
    end
  endtask

  // Estimate chain input: own beats at their edges, other traffic in between
  task automatic drive_est();
    bit [31:0] pick;
    bit [19:0] side;
    if (own_queue.size() != 0 && own_queue[0].at <= cycle + 1) begin
      beat_t beat;
      beat = own_queue.pop_front();
      own_beats++;
      est_in_valid <= 1'b1;
      est_in_data <= beat.data;
      est_in_side <= beat.side;
      return;
    end
    pick = next_random(est_seed);
    side = 20'(next_random(est_seed));
    if (decoy_carrier >= 0 && pick[2:0] == 3'd0) begin
      // another copy's user under the carrier we are about to take
      side[17:15] = 3'(decoy_carrier);
      if (pick[3])
        side[9:0] = '0;
      est_in_valid <= 1'b1;
    end else if (pick[1:0] == 2'd1) begin
      // beats of carriers 5 to 7, which no run takes
      side[17:15] = 3'(32'd5 + 32'(pick[31:4]) % 32'd3);
      est_in_valid <= 1'b1;
    end else begin
      est_in_valid <= 1'b0;
    end
    est_in_data <= random64(est_seed);
    est_in_side <= side;
  endtask

  // Prediction chain input: the head's slots and other copies' filled beats
  task automatic drive_pred();
    bit [31:0] pick;
    bit [19:0] side;
    int slot;
    if (pred_queue.size() != 0 && pred_queue[0].at <= cycle + 1) begin
      beat_t beat;
      beat = pred_queue.pop_front();
      pred_in_valid <= beat.valid;
      pred_in_data <= beat.data;
      pred_in_side <= beat.side;
      return;
    end
    pick = next_random(head_seed);
    side = 20'(next_random(head_seed));
    slot = (cycle + 1) & 15;
    side[3:0] = 4'(slot);
    pred_in_data <= random64(head_seed);
    if (head_mode == HEAD_ALL || head_ours[slot]) begin
      side[4] = head_mode != HEAD_GAPS || pick[7:4] != 4'd0;
      pred_in_valid <= 1'b0;
    end else begin
      // other copies fill their slots, or the head leaves a slot unoffered
      side[4] = pick[0];
      pred_in_valid <= pick[1];
    end
    pred_in_side <= side;
  endtask

  // Own users
  int last_beat_at = 0;
  int first_beat_at = 0;

  function automatic beat_t own_beat(int e, int n, int at, int user);
    beat_t beat;
    bit [1:0] spare;
    spare = 2'(next_random(side_seed));
    beat.at = at;
    beat.valid = 1'b1;
    beat.data = grid_mem[entries[e].grid * BEATS + n];
    beat.side = {spare, 3'(entries[e].carrier), 5'(user), 5'(n >> 5), 5'(n & 31)};
    return beat;
  endfunction

  // Sender: queues the beats of one send at a time. Requests go through one process so that Verilator does not
  // copy the loop into every caller.
  bit send_request = 1'b0;
  int send_entry = 0;
  int send_spacing = 1;
  int send_first_at = 0;

  initial begin
    forever begin
      int at;
      int e;
      int user;
      wait (send_request);
      e = send_entry;
      user = entries[e].user;
      at = (send_first_at != 0) ? send_first_at : cycle + 2;
      first_beat_at = at;
      if (entries[e].kind != DROP)
        in_flight++;
      for (int n = 0; n < BEATS; n++) begin
        case (entries[e].mode)
          M_GAP: if (n == entries[e].param) continue;
          M_EARLY: if (n >= entries[e].param) break;
          M_STRAY: if (n < entries[e].param || n >= entries[e].param + 16) continue;
          M_SPAN: if (n == entries[e].param) at += send_spacing;
          default: ;
        endcase
        own_queue.push_back(own_beat(e, n, at, (entries[e].mode == M_OTHER && n == entries[e].param) ?
                                               (user + 1) % 32 : user));
        at += send_spacing;
        if (entries[e].mode == M_REPEAT && n == entries[e].param) begin
          own_queue.push_back(own_beat(e, n, at, user));
          at += send_spacing;
        end
      end
      last_beat_at = at - send_spacing;
      send_request = 1'b0;
    end
  end

  // Queue the beats of send e, spacing cycles apart, and wait until the last one has gone
  task automatic send_user(int e, int spacing = 1, bit wait_sent = 1'b1, int first_at = 0);
    send_entry = e;
    send_spacing = spacing;
    send_first_at = first_at;
    send_request = 1'b1;
    wait (!send_request);
    if (wait_sent)
      wait_sent_all();
  endtask

  task automatic wait_sent_all();
    wait (own_queue.size() == 0);
    wait (cycle >= last_beat_at);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_grid();
    wait (in_flight <= 1);
    @(posedge clk);
  endtask

  task automatic wait_block(int e);
    wait (block_done[e]);
  endtask

  task automatic wait_first(int e);
    wait (block_started[e]);
  endtask

  task automatic apply_config(int e);
    if (entries[e].noconfig)
      return;
    if (reg_k != entries[e].k)
      apb_write(A_KBINS, entries[e].k);
    if (reg_step != entries[e].step)
      apb_write(A_STEP, entries[e].step);
  endtask

  // A user sent at once when a grid is free, at one beat a cycle. K and STEP are written once the engine has
  // taken the user before.
  task automatic run_entry(int e, int spacing = 1);
    wait_grid();
    wait (cycle >= last_beat_at + 64);
    apply_config(e);
    send_user(e, spacing);
  endtask

  // APB master
  int pclk_count = 0;
  int apb_rise_edges = 0;
  bit apb_in_reset = 1'b1;

  always @(posedge apb_pclk) begin
    pclk_count++;
    if (!apb_presetn) begin
      apb_rise_edges = 0;
      apb_in_reset = 1'b1;
    end else begin
      if (apb_rise_edges < 3)
        apb_rise_edges++;
      apb_in_reset = apb_rise_edges <= 2;
    end
    if (pclk_count > 2 && apb_psel === 1'b1 && apb_penable === 1'b1) begin
      if (apb_in_reset && apb_pready !== 1'b0)
        fail("apb_pready high in APB reset");
      if (!apb_in_reset && apb_pready !== 1'b1)
        fail("apb_pready low in the access phase");
    end else if (pclk_count > 2 && apb_pslverr !== 1'b0) begin
      // AMBA recommends pslverr low outside the access phase, and this slave keeps it so
      fail("apb_pslverr high outside an access phase");
    end
  end

  // One process makes every access and checks it; callers leave a request and wait
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  bit [7:0] apb_request_address = '0;
  bit [31:0] apb_request_value = '0;
  bit apb_request_error = 1'b0;
  bit apb_got_error = 1'b0;

  initial begin
    forever begin
      bit [31:0] rdata;
      bit [31:0] value;
      bit [7:0] address;
      int waits;
      wait (apb_request);
      address = apb_request_address;
      value = apb_request_value;

      // inputs change at the falling edge, outputs are taken at the rising edge
      @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = address;
      apb_pwdata = apb_request_write ? value : 32'h0;
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge apb_pclk);
        if (apb_pready === 1'b1 || waits > 400)
          break;
        waits++;
      end
      if (waits > 400)
        fail($sformatf("APB access to %h never completes", address));
      rdata = apb_prdata;
      apb_got_error = apb_pslverr;
      @(negedge apb_pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;

      if (apb_got_error !== apb_request_error)
        fail($sformatf("%s %h: pslverr %b, expected %b", apb_request_write ? "write to" : "read of", address,
                       apb_got_error, apb_request_error));
      else if (!apb_request_write && !apb_request_error && rdata !== value)
        fail($sformatf("read of %h: %h, expected %h", address, rdata, value));
      if (apb_request_write && !apb_request_error) begin
        case (address[7:2])
          6'h00: reg_carrier = int'(value[2:0]);
          6'h01: begin
            reg_slotmap = value[15:0];
            map_change(value[15:0]);
          end
          6'h02: reg_step = int'(value[3:0]);
          6'h03: reg_k = int'(value[4:0]);
          default: ;
        endcase
      end
      apb_request = 1'b0;
    end
  end

  task automatic apb_do(bit write, bit [7:0] address, bit [31:0] value, bit expect_error);
    while (apb_request)
      @(posedge apb_pclk);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_value = value;
    apb_request_error = expect_error;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_write(bit [7:0] address, bit [31:0] value, bit expect_error = 1'b0);
    apb_do(1'b1, address, value, expect_error);
  endtask

  task automatic apb_read(bit [7:0] address, bit [31:0] want, bit expect_error = 1'b0);
    apb_do(1'b0, address, want, expect_error);
  endtask

  task automatic check_registers();
    apb_read(A_CARRIER, 32'(reg_carrier));
    apb_read(A_SLOTMAP, 32'(reg_slotmap));
    apb_read(A_STEP, 32'(reg_step));
    apb_read(A_KBINS, 32'(reg_k));
    apb_read(A_INFO, 32'(k_max));
  endtask

  // STATUS is copied from the core at most 40 APB cycles late
  task automatic check_status();
    repeat (60) @(posedge apb_pclk);
    apb_read(A_STATUS, {16'(expect_broken), 16'(expect_overrun)});
  endtask

  // Core reset, changed between edges. Results of a send that may be cut are dropped from the expected list.
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    while (expected.size() != 0 && entries[expected[0]].kind == CUT) begin
      void'(expected.pop_front());
      expected_beat = 0;
    end
    if (expected_beat != 0)
      fail("results of a kept user cut by the core reset");
    expected_beat = 0;
    in_flight = 0;
    expect_overrun = 0;
    expect_broken = 0;
  endtask

  // Own beats of send e at the first two edges after the release, which must be lost, and send e itself from the
  // third edge, which must be ignored because the configuration has not been reloaded yet. The prediction chain
  // gets valid beats at the same three edges.
  task automatic core_release_edges(int e);
    int edge1;
    beat_t beat;
    @(negedge clk);
    edge1 = cycle + 2;
    for (int n = 0; n < 3; n++) begin
      beat = '{at: edge1 + n, valid: 1'b1, data: random64(head_seed), side: 20'(next_random(head_seed))};
      pred_queue.push_back(beat);
    end
    for (int n = 0; n < 2; n++) begin
      beat = own_beat(e, 0, edge1 + n, entries[e].user);
      own_queue.push_back(beat);
    end
    send_user(e, 1, 1'b0, edge1 + 2);
    @(negedge clk);
    rst_n = 1'b1;
    if (cycle + 1 != edge1)
      fail("core reset released at the wrong edge");
  endtask

  task automatic core_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // APB reset with a write waiting in its access phase, which must complete at the third edge after the release
  task automatic apb_reset_write(bit [7:0] address, bit [31:0] value, int hold);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    fork
      apb_write(address, value);
      begin
        repeat (hold) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        reg_carrier = 0;
        reg_slotmap = '0;
        reg_step = 2;
        reg_k = k_max;
        map_change('0);
      end
    join
  endtask

  // Script
  localparam int OP_HEAD = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_REGISTERS = 4;
  localparam int OP_STATUS = 5;
  localparam int OP_RUN = 6;
  localparam int OP_SEND = 7;
  localparam int OP_WAIT_SENT = 8;
  localparam int OP_WAIT_GRID = 9;
  localparam int OP_WAIT = 10;
  localparam int OP_WAIT_FIRST = 11;
  localparam int OP_WAIT_DONE = 12;
  localparam int OP_WAIT_QUEUE = 13;
  localparam int OP_DECOY = 14;
  localparam int OP_CORE_RESET = 15;
  localparam int OP_CORE_RELEASE = 16;
  localparam int OP_CORE_RELEASE_EDGES = 17;
  localparam int OP_APB_RESET_WRITE = 18;
  localparam int OP_ANCHOR = 19;
  localparam int OP_CHECK_SPAN = 20;
  localparam int OP_FIGURE = 21;
  localparam int OP_APB_EDGE = 22;

  int anchor = 0;

  task automatic figure(int first, int limit);
    int widest;
    int spacing;
    widest = 0;
    for (int e = first + 1; e < entry_count; e++) begin
      wait_block(e);
      spacing = block_last_cycle[e] - block_last_cycle[e - 1];
      if (spacing > widest)
        widest = spacing;
    end
    $display("FIGURE user_cycles %0d", widest);
    if (widest > limit)
      fail($sformatf("users leave %0d cycles apart, more than %0d", widest, limit));
  endtask

  task automatic run_script();
    for (int step = 0; step < script_count; step++) begin
      logic [63:0] word;
      int op;
      int a;
      bit [31:0] value;
      int extra;
      word = plan_mem[1 + entry_count + step];
      op = int'(word[7:0]);
      a = int'(word[15:8]);
      value = word[47:16];
      extra = int'(word[63:48]);
      case (op)
        OP_HEAD: begin
          head_mode = a;
          head_ours = value[15:0];
        end
        OP_WRITE: apb_write(8'(a), value, extra[0]);
        OP_READ: apb_read(8'(a), value, extra[0]);
        OP_REGISTERS: check_registers();
        OP_STATUS: begin
          expect_broken = int'(value[31:16]);
          expect_overrun = int'(value[15:0]);
          check_status();
        end
        OP_RUN: run_entry(a, int'(value));
        OP_SEND: send_user(a, int'(value[15:0]), !value[16], value[17] ? anchor + extra : 0);
        OP_WAIT_SENT: wait_sent_all();
        OP_WAIT_GRID: wait_grid();
        OP_WAIT: wait_cycles(int'(value));
        OP_WAIT_FIRST: wait_first(a);
        OP_WAIT_DONE: wait_block(a);
        OP_WAIT_QUEUE: wait (own_queue.size() <= int'(value));
        OP_DECOY: decoy_carrier = value[0] ? a : -1;
        OP_CORE_RESET: core_reset_assert();
        OP_CORE_RELEASE: core_release();
        OP_CORE_RELEASE_EDGES: core_release_edges(a);
        OP_APB_RESET_WRITE: apb_reset_write(8'(a), value, extra);
        OP_ANCHOR: begin
          @(negedge clk);
          anchor = cycle + 2;
        end
        OP_CHECK_SPAN: if (last_beat_at - first_beat_at != int'(value))
          fail($sformatf("send %0d spans %0d cycles, expected %0d", a, last_beat_at - first_beat_at, value));
        OP_FIGURE: figure(a, int'(value));
        OP_APB_EDGE: @(posedge apb_pclk);
        default: fail($sformatf("unknown script step %h", word));
      endcase
    end
  endtask

  // Start of every run: both resets, then the registers at their reset values
  task automatic start_up();
    repeat (20) @(posedge clk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    core_release();
    repeat (10) @(posedge apb_pclk);
    repeat (40) @(posedge clk);
    k_max = vector_k_max;
    reg_k = k_max;
    check_registers();
    apb_read(A_STATUS, 32'h0);
  endtask

  // End of every run: all results out and nothing after them
  task automatic finish_run();
    int limit;
    limit = cycle + 40000;
    while (expected.size() != 0 && cycle < limit)
      @(posedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d users' results never left (send %0d stopped at beat %0d)", expected.size(),
                     expected[0], expected_beat));
    wait_cycles(3000);
    check_status();
    check_registers();
    finish();
  endtask

  task automatic finish();
    $display("%0d cycles, %0d own estimate beats sent, %0d result beats checked, %0d wrong", cycle, own_beats,
             result_beats, result_errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", errors);
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    load_vectors();
    start_up();
    run_script();
    finish_run();
  end

endmodule
