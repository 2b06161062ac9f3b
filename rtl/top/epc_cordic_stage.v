// CORDIC stage, two iterations

module epc_cordic_stage #(
  parameter FIRST = 0
) (
  input clk,
  input rst_n,
  input in_valid,
  input [1:0] in_pass,
  input [5:0] in_pivot,
  input [19:0] in_cargo,
  input [15:0] in_directions,
  input signed [19:0] in_x,
  input signed [19:0] in_y,
  input signed [19:0] in_z,
  output reg out_valid,
  output reg [1:0] out_pass,
  output reg [5:0] out_pivot,
  output reg [19:0] out_cargo,
  output reg [15:0] out_directions,
  output reg signed [19:0] out_x,
  output reg signed [19:0] out_y,
  output reg signed [19:0] out_z
);

  localparam PASS_PHASE = 2'd0;
  localparam PASS_ROTATION = 2'd2;
  localparam PASS_REPLAY = 2'd3;
  localparam SECOND = FIRST + 1;

  function signed [19:0] arctangent;
    input integer index;
    begin
      case (index)
        0: arctangent = 20'sd131072;
        1: arctangent = 20'sd77376;
        2: arctangent = 20'sd40884;
        3: arctangent = 20'sd20753;
        4: arctangent = 20'sd10417;
        5: arctangent = 20'sd5213;
        6: arctangent = 20'sd2607;
        7: arctangent = 20'sd1304;
        8: arctangent = 20'sd652;
        9: arctangent = 20'sd326;
        10: arctangent = 20'sd163;
        11: arctangent = 20'sd81;
        12: arctangent = 20'sd41;
        13: arctangent = 20'sd20;
        14: arctangent = 20'sd10;
        default: arctangent = 20'sd5;
      endcase
    end
  endfunction

  // add b when plus is set, else subtract it
  function signed [19:0] add_or_subtract;
    input signed [19:0] a;
    input signed [19:0] b;
    input plus;
    begin
      add_or_subtract = a + (b ^ {20{~plus}}) + {19'd0, ~plus};
    end
  endfunction

  // Add plus or minus the angle, or nothing in passes 1 and 4, which use
  // the angle lane as cargo.
  function signed [19:0] add_angle;
    input signed [19:0] z;
    input signed [19:0] angle;
    input plus;
    input hold;
    begin
      add_angle = z + ((angle ^ {20{~plus}}) & {20{~hold}}) + {19'd0, ~plus & ~hold};
    end
  endfunction

  localparam signed [19:0] ANGLE_FIRST = arctangent(FIRST);
  localparam signed [19:0] ANGLE_SECOND = arctangent(SECOND);

  wire phase = (in_pass == PASS_PHASE);
  wire rotation = (in_pass == PASS_ROTATION);
  wire replay = (in_pass == PASS_REPLAY);
  wire hold = phase | replay;

  // first iteration
  wire chosen_first = replay ? in_directions[FIRST] : in_z[19];
  wire clockwise_first = (rotation | replay) ? chosen_first : ~in_y[19];
  wire signed [19:0] x_first = add_or_subtract(in_x, in_y >>> FIRST, clockwise_first);
  wire signed [19:0] y_first = add_or_subtract(in_y, in_x >>> FIRST, ~clockwise_first);
  wire signed [19:0] z_first = add_angle(in_z, ANGLE_FIRST, clockwise_first, hold);

  // second iteration
  wire chosen_second = replay ? in_directions[SECOND] : z_first[19];
  wire clockwise_second = (rotation | replay) ? chosen_second : ~y_first[19];
  wire signed [19:0] x_second = add_or_subtract(x_first, y_first >>> SECOND, clockwise_second);
  wire signed [19:0] y_second = add_or_subtract(y_first, x_first >>> SECOND, ~clockwise_second);
  wire signed [19:0] z_second = add_angle(z_first, ANGLE_SECOND, clockwise_second, hold);

  // bit i keeps the direction of iteration i of pass 1
  reg [15:0] directions;

  always @(*) begin
    directions = in_directions;
    if (phase) begin
      directions[FIRST] = clockwise_first;
      directions[SECOND] = clockwise_second;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      out_pass <= in_pass;
      out_pivot <= in_pivot;
      out_directions <= directions;
      out_x <= x_second;
      out_y <= y_second;
      out_z <= z_second;
    end
  end

  // cargo for passes 1 and 4
  always @(posedge clk) begin
    if (in_valid & hold)
      out_cargo <= in_cargo;
  end

endmodule
