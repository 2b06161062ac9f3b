// Channel-row feeder

module epc_seq_rows #(
  parameter MAC_UNITS = 2
) (
  input          clk,
  input          scan_en,
  input          rst_n,
  input          stop,
  input          start,
  input          precoder,
  input  [2:0]   pair,
  input          hole,
  input  [4:0]   width,
  input  [3:0]   half,
  output reg     row_req,
  output reg [3:0] row_antenna,
  output reg [1:0] row_beat,
  input  [127:0] row_data,
  output         op_valid,
  output         op_last,
  output [3:0]   op_idx,
  output [3:0]   op_sel,
  output [127:0] op_data
);

  // Operations leave six cycles after the pattern step that queues them,
  // which lines the first operation of a beat up with its second row read.
  localparam OP_DELAY = 6;
  localparam READ_DELAY = 4;
  localparam [2:0] GRAM_PER_BEAT = (MAC_UNITS == 1) ? 3'd4 : 3'd2;
  localparam [3:0] Y_PERIOD = (MAC_UNITS == 1) ? 4'd8 : 4'd4;
  localparam       Y_PAIRED = (MAC_UNITS == 1);
  localparam [4:0] LAST_SLOT = 5'd16;

  reg        active;
  reg        mode_y;
  reg        run_hole;
  reg [2:0]  run_pair;
  reg [4:0]  slot;
  reg [1:0]  beat;
  reg [2:0]  phase;

  // Shape the run
  wire [2:0] per_beat = mode_y ? 3'd4 : GRAM_PER_BEAT;
  wire [3:0] period = mode_y ? (Y_PERIOD + {3'd0, run_hole && beat == 2'd0}) : {1'b0, GRAM_PER_BEAT};
  wire [4:0] run_ops = (mode_y || MAC_UNITS == 1) ? width : {1'b0, half};
  wire [3:0] half_less = half - 4'd1;
  wire [1:0] last_beat = half_less[2:1];
  wire [4:0] final_slot = mode_y ? 5'd0 : LAST_SLOT;
  wire       beat_end = ({1'b0, phase} == period - 4'd1);
  wire       slot_end = beat_end && (beat == last_beat);
  wire       run_end = slot_end && (slot == final_slot);

  // Pick the two rows of a beat
  wire [3:0] x_antenna = mode_y ? {run_pair, 1'b0} : (slot[3:0] - 4'd1);
  wire [3:0] y_antenna = mode_y ? {run_pair, 1'b1} : slot[3:0];
  wire       x_present = mode_y || (slot != 5'd0);
  wire       y_present = mode_y || (slot != LAST_SLOT);
  wire       read_x = active && (phase == 3'd0) && x_present;
  wire       read_y = active && (phase == 3'd1) && y_present;

  // Queue an operation at this step
  wire       spaced = !(mode_y && Y_PAIRED) || !phase[0];
  wire [2:0] beat_op = (mode_y && Y_PAIRED) ? {1'b0, phase[2:1]} : phase;
  wire [4:0] op_number = (per_beat == 3'd4) ? {1'b0, beat, beat_op[1:0]} : {2'b00, beat, beat_op[0]};
  wire       queue = active && spaced && (beat_op < per_beat) && (op_number < run_ops);
  wire       queue_last = (slot == final_slot) && (op_number == run_ops - 5'd1);

  // Step the read pattern
  always @(posedge clk) begin
    if (!rst_n || stop)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (run_end)
      active <= 1'b0;
  end

  always @(posedge clk) begin
    if (start) begin
      mode_y <= precoder;
      run_hole <= hole && !Y_PAIRED;
      run_pair <= pair;
      slot <= 5'd0;
      beat <= 2'd0;
      phase <= 3'd0;
    end else if (active) begin
      if (beat_end) begin
        phase <= 3'd0;
        if (slot_end) begin
          beat <= 2'd0;
          slot <= slot + 5'd1;
        end else begin
          beat <= beat + 2'd1;
        end
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  // Issue the row reads
  always @(posedge clk) begin
    if (!rst_n || stop)
      row_req <= 1'b0;
    else
      row_req <= read_x || read_y;
  end

  always @(posedge clk) begin
    if (read_x || read_y) begin
      row_antenna <= read_x ? x_antenna : y_antenna;
      row_beat <= beat;
    end
  end

  // Track which hold register each read fills
  reg [READ_DELAY-1:0] read_valid;
  reg [READ_DELAY-1:0] read_second;
  reg                  req_second;

  always @(posedge clk) begin
    if (read_x || read_y)
      req_second <= read_y;
  end

  always @(posedge clk) begin
    if (!rst_n || stop)
      read_valid <= {READ_DELAY{1'b0}};
    else
      read_valid <= {read_valid[READ_DELAY-2:0], row_req};
  end

  always @(posedge clk)
    read_second <= {read_second[READ_DELAY-2:0], req_second};

  wire arrive = read_valid[READ_DELAY-1];
  wire load_x = arrive && !read_second[READ_DELAY-1];
  wire load_y = arrive && read_second[READ_DELAY-1];

  // Hold the first row of each beat, and lanes 1 to 3 of the second; lane
  // 0 of the second row goes out in the cycle it arrives.
  wire x_clk;
  wire y_clk;
  reg [127:0] hold_x;
  reg [127:32] hold_y;

  epc_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (load_x),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  epc_clock_gate u_y_gate (
    .clk         (clk),
    .enable      (load_y),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always @(posedge x_clk)
    hold_x <= row_data;

  always @(posedge y_clk)
    hold_y <= row_data[127:32];

  // Delay the queued operations to their data
  reg [OP_DELAY-1:0] pipe_valid;
  reg [4*OP_DELAY-1:0] pipe_number;
  reg [OP_DELAY-1:0] pipe_fill;
  reg [OP_DELAY-1:0] pipe_last;
  reg [OP_DELAY-1:0] pipe_x;
  reg [OP_DELAY-1:0] pipe_y;

  always @(posedge clk) begin
    if (!rst_n || stop)
      pipe_valid <= {OP_DELAY{1'b0}};
    else
      pipe_valid <= {pipe_valid[OP_DELAY-2:0], queue};
  end

  always @(posedge clk) begin
    pipe_number <= {pipe_number[4*OP_DELAY-5:0], op_number[3:0]};
    pipe_fill <= {pipe_fill[OP_DELAY-2:0], (!mode_y && slot == 5'd0)};
    pipe_last <= {pipe_last[OP_DELAY-2:0], queue_last};
    pipe_x <= {pipe_x[OP_DELAY-2:0], x_present};
    pipe_y <= {pipe_y[OP_DELAY-2:0], y_present};
  end

  wire [3:0] number = pipe_number[4*OP_DELAY-1:4*OP_DELAY-4];
  wire       x_live = pipe_x[OP_DELAY-1];
  wire       y_live = pipe_y[OP_DELAY-1];

  // The first operation of a beat is the one on lane 0 or the low half,
  // so its part of the second row is still on row_data.
  wire [127:0] y_row = {hold_y, row_data[31:0]};
  wire [63:0]  x_half = (number[0] ? hold_x[127:64] : hold_x[63:0]) & {64{x_live}};
  wire [63:0]  y_half = (number[0] ? hold_y[127:64] : row_data[63:0]) & {64{y_live}};
  wire [31:0]  x_lane = hold_x[32*number[1:0] +: 32] & {32{x_live}};
  wire [31:0]  y_lane = y_row[32*number[1:0] +: 32] & {32{y_live}};

  // Pack the operands
  assign op_valid = pipe_valid[OP_DELAY-1];
  assign op_last = pipe_valid[OP_DELAY-1] && pipe_last[OP_DELAY-1];

  assign op_data = mode_y ? {64'd0, y_lane, x_lane} :
                   (MAC_UNITS == 1) ? {32'd0, y_lane, 32'd0, x_lane} :
                   {y_half, x_half};

  assign op_idx = mode_y ? number : (pipe_fill[OP_DELAY-1] ? 4'd15 : 4'd0);
  assign op_sel = mode_y ? {3'd0, (number == width[3:0] - 4'd1)} : number;

endmodule
