`default_nettype none

// NLMS datapath of the predictor: the fetched state word, the running bin's history and
// coefficients, the complex MAC and the steps that follow it. The sequencer issues one
// MAC operation a cycle; the tag that travels with it says what the result is for:
// the norm gives the update shift, a prediction is rounded and becomes the error or the
// bin's output, and each update product is shifted and added into its coefficient.
module adp_predict_nlms (
    input  wire          clk,
    input  wire          rst,
    input  wire          stall,

    input  wire          fetch_land,
    input  wire          fetch_zero,
    input  wire          fetch_odd,
    input  wire  [255:0] read_even,
    input  wire  [255:0] read_odd,
    input  wire          load,
    input  wire          history,
    output logic [255:0] state,

    input  wire          op_valid,
    input  wire          op_clear,
    input  wire          op_last,
    input  wire  [1:0]   op_kind,
    input  wire  [1:0]   op_index,
    input  wire  [3:0]   op_bin,
    input  wire  [3:0]   step,
    input  wire  [31:0]  value,

    output logic         pred_valid,
    output logic [3:0]   pred_entry,
    output logic [31:0]  pred_value,
    output logic         busy
);

    localparam logic [1:0] NORM   = 2'd0;
    localparam logic [1:0] ESTIM  = 2'd1;
    localparam logic [1:0] UPDATE = 2'd2;
    localparam logic [1:0] OUTPUT = 2'd3;

    logic [255:0] fetched;
    logic [31:0]  x [4];
    logic [31:0]  w [4];
    logic [31:0]  error;

    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [6:0]  op_tag;

    logic        mac_valid;
    logic [6:0]  mac_tag;
    logic [34:0] mac_real;
    logic [34:0] mac_imag;
    logic [1:0]  mac_kind;
    logic        mac_last;

    logic        round_valid;
    logic        round_output;
    logic [3:0]  round_bin;
    logic [31:0] rounded;

    logic        norm_valid;
    logic [5:0]  norm_top;
    logic        norm_up;
    logic [5:0]  shift;

    logic        product_valid;
    logic [1:0]  product_index;
    logic [17:0] product_real;
    logic [17:0] product_imag;
    logic [31:0] coefficient;

    // Fetched state word, held until the bin starts
    always_ff @(posedge clk) begin
        if (fetch_land)
            fetched <= fetch_zero ? '0 : fetch_odd ? read_odd : read_even;
    end

    // History and coefficients of the running bin
    always_ff @(posedge clk) begin
        if (load) begin
            for (int i = 0; i < 4; i++) begin
                x[i] <= fetched[32*i +: 32];
                w[i] <= fetched[128+32*i +: 32];
            end
        end else begin
            if (history) begin
                x[0] <= value;
                x[1] <= x[0];
                x[2] <= x[1];
                x[3] <= x[2];
            end
            if (product_valid && !stall)
                w[product_index] <= {update(coefficient[31:16], product_imag), update(coefficient[15:0], product_real)};
        end
    end

    assign coefficient = w[product_index];
    assign state = {w[3], w[2], w[1], w[0], x[3], x[2], x[1], x[0]};

    // Operands of conj(a) b: a = b = x for the norm, a = w for estimate and output, a = e for an update
    assign operand_b = x[op_index];
    assign operand_a = op_kind == NORM ? x[op_index] : op_kind == UPDATE ? error : w[op_index];
    assign op_tag    = {op_kind, op_last, op_kind == OUTPUT ? op_bin : {2'b00, op_index}};

    adp_predict_mac #(
        .TAG_BITS (7)
    ) u_mac (
        .clk       (clk),
        .rst       (rst),
        .stall     (stall),
        .in_valid  (op_valid),
        .in_clear  (op_clear),
        .in_tag    (op_tag),
        .in_a      (operand_a),
        .in_b      (operand_b),
        .out_valid (mac_valid),
        .out_tag   (mac_tag),
        .out_real  (mac_real),
        .out_imag  (mac_imag)
    );

    assign mac_kind = mac_tag[6:5];
    assign mac_last = mac_tag[4];

    // Estimate and output: sat16(rnd(sum))
    always_ff @(posedge clk) begin
        if (rst)
            round_valid <= 1'b0;
        else if (!stall)
            round_valid <= mac_valid && mac_last && (mac_kind == ESTIM || mac_kind == OUTPUT);
    end

    always_ff @(posedge clk) begin
        if (!stall) begin
            round_output <= mac_kind == OUTPUT;
            round_bin    <= mac_tag[3:0];
            rounded      <= {to_q15(mac_imag[34:14]), to_q15(mac_real[34:14])};
        end
    end

    // Error e = sat16(h - p)
    always_ff @(posedge clk) begin
        if (!stall && round_valid && !round_output)
            error <= {difference(value[31:16], rounded[31:16]), difference(value[15:0], rounded[15:0])};
    end

    // Norm: the update shift n + STEP - 15, kept as n + STEP for the shifter
    always_ff @(posedge clk) begin
        if (rst)
            norm_valid <= 1'b0;
        else if (!stall)
            norm_valid <= mac_valid && mac_last && mac_kind == NORM;
    end

    always_ff @(posedge clk) begin
        if (!stall)
            {norm_top, norm_up} <= nearest_power(mac_real[33:0]);
    end

    always_ff @(posedge clk) begin
        if (!stall && norm_valid)
            shift <= norm_top + {5'd0, norm_up} + {2'd0, step};
    end

    // Update products, shifted and limited
    always_ff @(posedge clk) begin
        if (rst)
            product_valid <= 1'b0;
        else if (!stall)
            product_valid <= mac_valid && mac_kind == UPDATE;
    end

    always_ff @(posedge clk) begin
        if (!stall) begin
            product_index <= mac_tag[1:0];
            product_real  <= scale(mac_real[32:0], shift);
            product_imag  <= scale(mac_imag[32:0], shift);
        end
    end

    // Output
    assign pred_valid = round_valid && round_output;
    assign pred_entry = round_bin;
    assign pred_value = rounded;
    assign busy       = mac_valid || round_valid || norm_valid || product_valid;

    // Arithmetic

    function automatic logic [15:0] saturate(input logic signed [19:0] part);
        if (part > 20'sd32767)
            return 16'h7fff;
        if (part < -20'sd32768)
            return 16'h8000;
        return part[15:0];
    endfunction

    // floor((v + 2^14) / 2^15) from the bits of v above bit 13
    function automatic logic [15:0] to_q15(input logic [20:0] upper);
        logic [19:0] rounded_sum;
        rounded_sum = upper[20:1] + {19'd0, upper[0]};
        return saturate(rounded_sum);
    endfunction

    function automatic logic [15:0] difference(input logic [15:0] target, input logic [15:0] guess);
        logic signed [19:0] part;
        part = {{4{target[15]}}, target} - {{4{guess[15]}}, guess};
        return saturate(part);
    endfunction

    // Position m of the highest set bit, and whether bit m-1 is set
    function automatic logic [6:0] nearest_power(input logic [33:0] norm);
        logic [33:0] higher;
        logic [33:0] first;
        logic [5:0]  top;
        logic        up;
        higher[33] = 1'b0;
        for (int j = 32; j >= 0; j--)
            higher[j] = higher[j+1] | norm[j+1];
        first = norm & ~higher;
        top = '0;
        up  = 1'b0;
        for (int j = 0; j < 34; j++) begin
            if (first[j])
                top = top | 6'(j);
        end
        for (int j = 1; j < 34; j++)
            up = up | (first[j] & norm[j-1]);
        return {top, up};
    endfunction

    // floor(u 2^(1 - r)) with r = amount - 15, one fraction bit kept for the rounding,
    // limited to 18 bits, which still saturates every coefficient it would
    function automatic logic [17:0] scale(input logic [32:0] product, input logic [5:0] amount);
        logic signed [48:0] wide;
        wide = $signed({product, 16'd0}) >>> amount;
        if (wide > 49'sd131071)
            return 18'h1ffff;
        if (wide < -49'sd131072)
            return 18'h20000;
        return wide[17:0];
    endfunction

    // sat16(w + floor((y + 1) / 2))
    function automatic logic [15:0] update(input logic [15:0] weight, input logic [17:0] scaled);
        logic [19:0] sum;
        sum = {{4{weight[15]}}, weight} + {{3{scaled[17]}}, scaled[17:1]} + {19'd0, scaled[0]};
        return saturate(sum);
    endfunction

endmodule

`default_nettype wire
