// Regularized inverse eigenvalue divider

module epc_divider (
  input clk,
  input rst_n,
  input in_valid,
  input [3:0] in_layer,
  input in_zero,
  input signed [31:0] in_lambda,
  input signed [5:0] in_shift,
  input [31:0] in_sigma2,
  output out_valid,
  output [3:0] out_layer,
  output [30:0] out_d
);

  localparam STAGES = 15;

  // Undo the normalization as rne(lambda * 2^8, s + 8), which covers
  // shifts from -8 to 31 with one right shift. A shift below -8 wraps past
  // 39 and gives zero. Bit 0 keeps the round bit.
  wire [38:0] lambda_clamped = {in_lambda[30:0] & {31{~in_lambda[31]}}, 8'd0};
  wire [5:0] shift_amount = in_shift + 6'd8;
  wire [39:0] lambda_shifted = {lambda_clamped, 1'b0} >> shift_amount;

  reg input_valid;
  reg [3:0] input_layer;
  reg input_zero;
  reg [39:0] input_lambda;
  reg [31:0] input_sigma2;

  always @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      input_layer <= in_layer;
      input_zero <= in_zero;
      input_lambda <= lambda_shifted;
      input_sigma2 <= in_sigma2;
    end
  end

  // x = l + sigma2, with the round bit as carry in
  wire [39:0] sum = input_lambda[39:1] + {8'd0, input_sigma2} + {39'd0, input_lambda[0]};

  reg sum_valid;
  reg [3:0] sum_layer;
  reg sum_zero;
  reg [39:0] sum_x;

  always @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= input_valid;
  end

  always @(posedge clk) begin
    if (input_valid) begin
      sum_layer <= input_layer;
      sum_zero <= input_zero;
      sum_x <= sum;
    end
  end

  // pipeline lanes, quotient bits left aligned from bit 30
  wire stage_valid [0:STAGES];
  wire [3:0] stage_layer [0:STAGES];
  wire stage_zero [0:STAGES];
  wire [39:0] stage_divisor [0:STAGES];
  wire [40:0] stage_rest [0:STAGES];
  wire [29:0] stage_quotient [0:STAGES];

  // first remainder is floor((2^44 + x) / 2^31)
  assign stage_valid[0] = sum_valid;
  assign stage_layer[0] = sum_layer;
  assign stage_zero[0] = sum_zero;
  assign stage_divisor[0] = sum_x;
  assign stage_rest[0] = {27'd0, 5'b10000, sum_x[39:31]};
  assign stage_quotient[0] = 30'd0;

  // two quotient bits a stage
  genvar s;
  generate
    for (s = 0; s < STAGES; s = s + 1) begin : stage
      localparam HIGH = 30 - 2 * s;
      localparam IN_WIDTH = (44 - HIGH < 41) ? 44 - HIGH : 41;
      localparam MID_WIDTH = (IN_WIDTH < 41) ? IN_WIDTH + 1 : 41;
      localparam OUT_WIDTH = (MID_WIDTH < 41) ? MID_WIDTH + 1 : 41;
      localparam DONE = 2 * s + 2;

      wire upper_bit;
      wire lower_bit;
      wire [MID_WIDTH - 1:0] middle_rest;
      wire [OUT_WIDTH - 1:0] next_rest;

      epc_divider_step #(
        .INDEX(HIGH)
      ) upper (
        .divisor(stage_divisor[s]),
        .rest(stage_rest[s][IN_WIDTH - 1:0]),
        .bit_set(upper_bit),
        .next_rest(middle_rest)
      );

      epc_divider_step #(
        .INDEX(HIGH - 1)
      ) lower (
        .divisor(stage_divisor[s]),
        .rest(middle_rest),
        .bit_set(lower_bit),
        .next_rest(next_rest)
      );

      reg valid;
      reg [3:0] layer;
      reg zero;
      reg [39:0] divisor;
      reg [OUT_WIDTH - 1:0] rest;
      reg [DONE - 1:0] quotient;

      always @(posedge clk) begin
        if (!rst_n)
          valid <= 1'b0;
        else
          valid <= stage_valid[s];
      end

      wire [DONE - 1:0] next_quotient;

      if (s == 0) begin : head
        assign next_quotient = {upper_bit, lower_bit};
      end else begin : tail
        assign next_quotient = {stage_quotient[s][29:32 - DONE], upper_bit, lower_bit};
      end

      always @(posedge clk) begin
        if (stage_valid[s]) begin
          layer <= stage_layer[s];
          zero <= stage_zero[s];
          divisor <= stage_divisor[s];
          rest <= next_rest;
          quotient <= next_quotient;
        end
      end

      assign stage_valid[s + 1] = valid;
      assign stage_layer[s + 1] = layer;
      assign stage_zero[s + 1] = zero;
      assign stage_divisor[s + 1] = divisor;
      if (DONE < 30) begin : partial
        assign stage_quotient[s + 1] = {quotient, {(30 - DONE){1'b0}}};
      end else begin : complete
        assign stage_quotient[s + 1] = quotient;
      end

      if (OUT_WIDTH < 41) begin : short
        assign stage_rest[s + 1] = {{(41 - OUT_WIDTH){1'b0}}, rest};
      end else begin : full
        assign stage_rest[s + 1] = rest;
      end
    end
  endgenerate

  // last bit, then saturation at x <= 2^12 and zero above the layer count
  wire [39:0] final_divisor = stage_divisor[STAGES];
  wire final_bit;

  epc_divider_step #(
    .INDEX(0)
  ) last (
    .divisor(final_divisor),
    .rest(stage_rest[STAGES]),
    .bit_set(final_bit),
    .next_rest()
  );

  wire saturate = (final_divisor[39:13] == 27'd0) & (~final_divisor[12] | (final_divisor[11:0] == 12'd0));

  reg result_valid;
  reg [3:0] result_layer;
  reg [30:0] result_d;

  always @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= stage_valid[STAGES];
  end

  always @(posedge clk) begin
    if (stage_valid[STAGES]) begin
      result_layer <= stage_layer[STAGES];
      if (stage_zero[STAGES])
        result_d <= 31'd0;
      else if (saturate)
        result_d <= 31'h7fffffff;
      else
        result_d <= {stage_quotient[STAGES], final_bit};
    end
  end

  assign out_valid = result_valid;
  assign out_layer = result_layer;
  assign out_d = result_d;

endmodule
