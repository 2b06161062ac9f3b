// CORDIC rotation unit

module epc_cordic (
  input clk,
  input rst_n,
  input in_valid,
  input [2:0] in_pair,
  input [63:0] in_offdiag,
  input [31:0] in_diag_p,
  input [31:0] in_diag_q,
  output out_valid,
  output [2:0] out_pair,
  output [19:0] out_c,
  output [39:0] out_s
);

  localparam signed [19:0] KINV = 20'sd159188;
  localparam STAGES = 8;

  // passes through the shared pipeline
  localparam PASS_PHASE = 2'd0;
  localparam PASS_ANGLE = 2'd1;
  localparam PASS_ROTATION = 2'd2;
  localparam PASS_REPLAY = 2'd3;

  // flags that travel with every pass, above the pair number
  localparam D_NEGATIVE = 5;
  localparam FLIPPED = 4;
  localparam ZERO_PIVOT = 3;

  function [4:0] top_bit;
    input [31:0] value;
    integer i;
    begin
      top_bit = 5'd0;
      for (i = 1; i < 32; i = i + 1) begin
        if (value[i])
          top_bit = i[4:0];
      end
    end
  endfunction

  // pivot size and diagonal distance
  wire signed [31:0] pivot_re = in_offdiag[31:0];
  wire signed [31:0] pivot_im = in_offdiag[63:32];
  wire [31:0] size_re = pivot_re[31] ? -pivot_re : pivot_re;
  wire [31:0] size_im = pivot_im[31] ? -pivot_im : pivot_im;
  wire [31:0] size = size_re | size_im;
  wire signed [32:0] diag_p = {in_diag_p[31], in_diag_p};
  wire signed [32:0] diag_q = {in_diag_q[31], in_diag_q};
  wire signed [32:0] difference = diag_q - diag_p;
  wire signed [32:0] difference_negated = diag_p - diag_q;
  wire distance_negative = difference[32];
  wire [31:0] distance = distance_negative ? difference_negated[31:0] : difference[31:0];

  reg input_valid;
  reg [2:0] input_pair;
  reg signed [31:0] input_re;
  reg signed [31:0] input_im;
  reg [4:0] input_top;
  reg input_zero;
  reg [31:0] input_distance;
  reg input_negative;

  always @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      input_pair <= in_pair;
      input_re <= pivot_re;
      input_im <= pivot_im;
      input_top <= top_bit(size);
      input_zero <= (size == 32'd0);
      input_distance <= distance;
      input_negative <= distance_negative;
    end
  end

  // Scale the pivot so that its larger part lies in [2^16, 2^17], and
  // negate it when the scaled real part is below zero, which a small
  // negative real part that rounds to zero is not. The negation is folded
  // into the rounding shift, since -rne(v, n) equals rne(~v, n) for n >= 1,
  // and at n = 0 the round bit adds the 1.
  wire top_high = (input_top > 5'd16);
  wire [4:0] low_index = input_top - 5'd17;
  wire [31:0] low_mask = 32'hffffffff << low_index;
  wire re_near_zero = top_high & ((input_re | ~low_mask) == 32'hffffffff);
  wire flip = input_re[31] & ~re_near_zero;
  wire signed [47:0] start_re = {input_re, 16'd0} ^ {48{flip}};
  wire signed [47:0] start_im = {input_im, 16'd0} ^ {48{flip}};
  wire signed [47:0] shifted_re = start_re >>> input_top;
  wire signed [47:0] shifted_im = start_im >>> input_top;
  wire round_re = top_high ? (input_re[low_index] ^ flip) : flip;
  wire round_im = top_high ? (input_im[low_index] ^ flip) : flip;
  wire signed [19:0] start_x = shifted_re[19:0] + {19'd0, round_re};
  wire signed [19:0] start_y = shifted_im[19:0] + {19'd0, round_im};

  // Keep the distance as 18 leading bits and the exponent msb(|d|) + k1.
  // A zero distance gets an exponent below any that can set the scale.
  wire [4:0] distance_top = top_bit(input_distance);
  wire [31:0] distance_aligned = input_distance << (5'd31 - distance_top);
  wire [17:0] distance_mantissa = distance_aligned[31:14];
  wire signed [6:0] distance_sum = {2'b00, distance_top} + 7'sd16 - {2'b00, input_top};
  wire signed [6:0] distance_exponent = (input_distance == 32'd0) ? -7'sd16 : distance_sum;

  // pipeline lanes, index 0 is the entry register
  wire stage_valid [0:STAGES];
  wire [1:0] stage_pass [0:STAGES];
  wire [5:0] stage_pivot [0:STAGES];
  wire [19:0] stage_cargo [0:STAGES];
  wire [15:0] stage_directions [0:STAGES];
  wire signed [19:0] stage_x [0:STAGES];
  wire signed [19:0] stage_y [0:STAGES];
  wire signed [19:0] stage_z [0:STAGES];

  wire last_valid = stage_valid[STAGES];
  wire [1:0] last_pass = stage_pass[STAGES];
  wire [5:0] last_pivot = stage_pivot[STAGES];
  wire [19:0] last_cargo = stage_cargo[STAGES];
  wire [15:0] last_directions = stage_directions[STAGES];
  wire signed [19:0] last_x = stage_x[STAGES];
  wire signed [19:0] last_y = stage_y[STAGES];
  wire signed [19:0] last_z = stage_z[STAGES];

  // gain removal after pass 1, m = rne(Mag * KINV, 18)
  wire gain_load = last_valid & (last_pass == PASS_PHASE);
  wire [36:0] gain_product = last_x[18:0] * KINV + 37'd131072;

  reg gain_valid;
  reg [17:0] gain_size;
  reg [5:0] gain_pivot;
  reg [17:0] gain_mantissa;
  reg signed [6:0] gain_exponent;
  reg [15:0] gain_directions;

  always @(posedge clk) begin
    if (!rst_n)
      gain_valid <= 1'b0;
    else
      gain_valid <= gain_load;
  end

  always @(posedge clk) begin
    if (gain_load) begin
      gain_size <= gain_product[35:18];
      gain_pivot <= last_pivot;
      gain_mantissa <= last_z[17:0];
      gain_exponent <= last_cargo[6:0];
      gain_directions <= last_directions;
    end
  end

  // common scale of (|d|, 2|b|) for pass 2
  wire [18:0] twice_size = {gain_size, 1'b0};
  wire signed [6:0] size_exponent = twice_size[18] ? 7'sd18 : (twice_size[17] ? 7'sd17 : 7'sd16);
  wire signed [6:0] common_exponent = (gain_exponent > size_exponent) ? gain_exponent : size_exponent;
  wire [6:0] size_shift = common_exponent - 7'sd16;
  wire [6:0] distance_shift = common_exponent - gain_exponent;
  wire [19:0] size_scaled = {twice_size, 1'b0} >> size_shift;
  wire [17:0] distance_scaled = gain_mantissa >> distance_shift;
  wire [20:0] size_rounded = size_scaled + 21'd1;
  wire [18:0] distance_rounded = distance_scaled + 19'd1;
  wire signed [19:0] angle_x = {2'b00, distance_rounded[18:1]};
  wire signed [19:0] angle_y = size_rounded[20:1];

  // rotation angle for pass 3, theta = h or -h with h = rne(z, 1)
  wire rotation_load = last_valid & (last_pass == PASS_ANGLE);
  wire angle_negative = last_pivot[D_NEGATIVE];
  wire signed [19:0] half_angle = last_z >>> 1;
  wire signed [19:0] theta = (half_angle ^ {20{angle_negative}}) + {19'd0, last_z[0] ^ angle_negative};

  // replay after pass 3, keeping sn negated when pass 1 flipped the pivot
  wire replay_load = last_valid & (last_pass == PASS_ROTATION);
  wire replay_flip = last_pivot[FLIPPED];
  wire signed [19:0] sine_flipped = (last_y ^ {20{replay_flip}}) + {19'd0, replay_flip};

  // entry register, loaded by at most one pass a cycle
  reg entry_valid;
  reg [1:0] entry_pass;
  reg [5:0] entry_pivot;
  reg [19:0] entry_cargo;
  reg [15:0] entry_directions;
  reg signed [19:0] entry_x;
  reg signed [19:0] entry_y;
  reg signed [19:0] entry_z;

  always @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= input_valid | gain_valid | rotation_load | replay_load;
  end

  always @(posedge clk) begin
    if (input_valid) begin
      entry_pass <= PASS_PHASE;
      entry_pivot <= {input_negative, flip, input_zero, input_pair};
      entry_x <= start_x;
      entry_y <= start_y;
    end else if (gain_valid) begin
      entry_pass <= PASS_ANGLE;
      entry_pivot <= gain_pivot;
      entry_x <= angle_x;
      entry_y <= angle_y;
    end else if (rotation_load | replay_load) begin
      entry_pass <= rotation_load ? PASS_ROTATION : PASS_REPLAY;
      entry_pivot <= last_pivot;
      entry_x <= KINV;
      entry_y <= 20'sd0;
    end
  end

  always @(posedge clk) begin
    if (gain_valid)
      entry_directions <= gain_directions;
    else if (rotation_load | replay_load)
      entry_directions <= last_directions;
  end

  // Passes 1 and 4 carry the distance and then c with sn in the angle
  // lane and the cargo lane.
  always @(posedge clk) begin
    if (input_valid)
      entry_cargo <= {{13{distance_exponent[6]}}, distance_exponent};
    else if (replay_load)
      entry_cargo <= sine_flipped;
  end

  always @(posedge clk) begin
    if (input_valid)
      entry_z <= {2'b00, distance_mantissa};
    else if (gain_valid)
      entry_z <= 20'sd0;
    else if (rotation_load)
      entry_z <= theta;
    else if (replay_load)
      entry_z <= last_x;
  end

  assign stage_valid[0] = entry_valid;
  assign stage_pass[0] = entry_pass;
  assign stage_pivot[0] = entry_pivot;
  assign stage_cargo[0] = entry_cargo;
  assign stage_directions[0] = entry_directions;
  assign stage_x[0] = entry_x;
  assign stage_y[0] = entry_y;
  assign stage_z[0] = entry_z;

  // shared pipeline, two iterations a stage
  genvar k;
  generate
    for (k = 0; k < STAGES; k = k + 1) begin : iteration
      epc_cordic_stage #(
        .FIRST(2 * k)
      ) stage (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(stage_valid[k]),
        .in_pass(stage_pass[k]),
        .in_pivot(stage_pivot[k]),
        .in_cargo(stage_cargo[k]),
        .in_directions(stage_directions[k]),
        .in_x(stage_x[k]),
        .in_y(stage_y[k]),
        .in_z(stage_z[k]),
        .out_valid(stage_valid[k + 1]),
        .out_pass(stage_pass[k + 1]),
        .out_pivot(stage_pivot[k + 1]),
        .out_cargo(stage_cargo[k + 1]),
        .out_directions(stage_directions[k + 1]),
        .out_x(stage_x[k + 1]),
        .out_y(stage_y[k + 1]),
        .out_z(stage_z[k + 1])
      );
    end
  endgenerate

  // Form s = sn * e^(j phi) as two half-width products per part, with
  // s.re = sn * P and s.im = sn * (~Q + 1).
  wire product_load = last_valid & (last_pass == PASS_REPLAY);
  wire last_zero = last_pivot[ZERO_PIVOT];
  wire signed [19:0] cosine = last_z;
  wire signed [19:0] sine = last_cargo;
  wire [19:0] phase_re = last_x;
  wire [19:0] phase_im = ~last_y;
  wire signed [30:0] re_low = sine * $signed({1'b0, phase_re[9:0]});
  wire signed [29:0] re_high = sine * $signed(phase_re[19:10]);
  wire signed [30:0] im_low = sine * $signed({1'b0, phase_im[9:0]}) + $signed({{11{sine[19]}}, sine});
  wire signed [29:0] im_high = sine * $signed(phase_im[19:10]);

  reg product_valid;
  reg [2:0] product_pair;
  reg product_zero;
  reg [19:0] product_c;
  reg signed [30:0] product_re_low;
  reg signed [29:0] product_re_high;
  reg signed [30:0] product_im_low;
  reg signed [29:0] product_im_high;

  always @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= product_load;
  end

  always @(posedge clk) begin
    if (product_load) begin
      product_pair <= last_pivot[2:0];
      product_zero <= last_zero;
      product_c <= last_zero ? 20'd262144 : cosine;
      product_re_low <= re_low;
      product_re_high <= re_high;
      product_im_low <= im_low;
      product_im_high <= im_high;
    end
  end

  // round s to Q2.18
  wire [39:0] sum_re = {product_re_high, 10'd0} + {{9{product_re_low[30]}}, product_re_low} + 40'd131072;
  wire [39:0] sum_im = {product_im_high, 10'd0} + {{9{product_im_low[30]}}, product_im_low} + 40'd131072;

  reg result_valid;
  reg [2:0] result_pair;
  reg [19:0] result_c;
  reg [39:0] result_s;

  always @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= product_valid;
  end

  always @(posedge clk) begin
    if (product_valid) begin
      result_pair <= product_pair;
      result_c <= product_c;
      result_s <= product_zero ? 40'd0 : {sum_im[37:18], sum_re[37:18]};
    end
  end

  assign out_valid = result_valid;
  assign out_pair = result_pair;
  assign out_c = result_c;
  assign out_s = result_s;

endmodule
