`default_nettype none

// Six-stage radix-2 decimation-in-frequency single-delay-feedback transform, one sample a cycle in natural order
// and out in bit-reversed order. Output 0 of a transform leaves 15 cycles after the N - 1 of the delay lines,
// counted from its first sample in the input register. Every sample carries a tag (valid, pass, position) that
// tells each stage its half and twiddle and the write side where the result goes.
module adp_fft (
    input  wire         clk,
    input  wire         rst,

    // Input, selected into the input register
    input  wire  [1:0]  source,
    input  wire  [1:0]  lane,
    input  wire  [12:0] tag,
    input  wire  [127:0] word,
    input  wire  [31:0] p3_value,

    output logic [31:0] y,
    output logic [13:0] y_tag
);

    localparam logic [1:0] NONE = 2'd0;
    localparam logic [1:0] GRID = 2'd1;
    localparam logic [1:0] BINS = 2'd2;

    // Input register
    logic [31:0] x;
    logic [13:0] x_tag;

    always_ff @(posedge clk) begin
        case (source)
            GRID:    x <= word[32*lane +: 32];
            BINS:    x <= p3_value;
            default: x <= '0;
        endcase
        x_tag <= {source != NONE && !rst, tag};
    end

    // Stages
    logic [31:0] stage_y [6];
    logic [13:0] stage_tag [6];

    adp_fft_stage0 u_stage0 (
        .clk   (clk),
        .rst   (rst),
        .x     (x),
        .x_tag (x_tag),
        .y     (stage_y[0]),
        .y_tag (stage_tag[0])
    );

    for (genvar s = 1; s < 6; s++) begin : stages
        adp_fft_stage #(
            .STAGE (s)
        ) u_stage (
            .clk   (clk),
            .rst   (rst),
            .x     (stage_y[s-1]),
            .x_tag (stage_tag[s-1]),
            .y     (stage_y[s]),
            .y_tag (stage_tag[s])
        );
    end

    assign y     = stage_y[5];
    assign y_tag = stage_tag[5];

endmodule

`default_nettype wire
