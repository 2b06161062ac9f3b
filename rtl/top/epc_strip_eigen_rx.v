// Downstream message parser

module epc_strip_eigen_rx (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          clear,
  input          forward,
  input          fifo_valid,
  input  [127:0] fifo_data,
  output         fifo_pop,
  output         head_eigen,
  output         head_abort,
  output [4:0]   head_subband,
  output [17:0]  head_hot,
  output [4:0]   head_layers,
  output [5:0]   head_shift,
  output         unknown,
  input          take_job,
  input          take_stage,
  input          take_drop,
  input          take_done,
  input          abort_valid,
  input  [4:0]   abort_subband,
  output         direct_valid,
  output [127:0] direct_data,
  input          direct_ready,
  output         stage_valid,
  output [127:0] stage_data,
  input          stage_ready,
  output         onward_valid,
  output [127:0] onward_data,
  output         onward_last,
  input          onward_ready
);

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] HOLD   = 3'd1;
  localparam [2:0] HEADER = 3'd2;
  localparam [2:0] JOB    = 3'd3;
  localparam [2:0] STAGE  = 3'd4;
  localparam [2:0] PASS   = 3'd5;
  localparam [2:0] DROP   = 3'd6;

  reg  [2:0] state;
  reg        staged;
  reg        forward_q;
  reg  [3:0] kind_q;
  reg  [4:0] subband_q;
  reg  [17:0] hot_q;
  reg        is_eigen;
  reg        is_abort;
  reg        is_wrong;
  reg  [4:0] layers_q;
  reg  [5:0] shift_q;
  reg  [7:0] remaining;
  wire [7:0] beats;

  epc_strip_length u_length (
    .eigen  (kind_q != 4'd1),
    .layers (layers_q),
    .beats  (beats)
  );

  // Mark the slot of a subband number, none above 17
  function [17:0] decode;
    input [4:0] subband;
    integer     slot;
    begin
      for (slot = 0; slot < 18; slot = slot + 1)
        decode[slot] = (subband == slot[4:0]);
    end
  endfunction

  // Classify a header as it is taken
  wire [3:0] in_kind = fifo_data[3:0];
  wire [4:0] in_subband = fifo_data[8:4];
  wire [4:0] in_layers = fifo_data[13:9];
  wire       in_layers_ok = (in_layers != 5'd0) && (in_layers <= 5'd16);
  wire       in_subband_ok = (in_subband <= 5'd17);
  wire       in_eigen = (in_kind == 4'd2) && in_layers_ok && in_subband_ok;
  wire       in_abort = (in_kind == 4'd3) && in_subband_ok;
  wire       in_wrong = in_layers_ok && in_subband_ok && (in_kind == 4'd1);

  wire       is_bad = !is_eigen && !is_abort && !is_wrong;
  wire       hit = abort_valid && (abort_subband == subband_q);

  assign head_eigen = (state == HOLD) && is_eigen;
  assign head_abort = (state == HOLD) && is_abort;
  assign head_subband = subband_q;
  assign head_hot = hot_q;
  assign head_layers = layers_q;
  assign head_shift = shift_q;
  assign unknown = (state == HOLD) && (is_wrong || is_bad);

  // Offer a beat to the job or to staging only when it can also go upstream
  wire onward_ok = !forward_q || onward_ready;

  assign direct_valid = (state == JOB) && fifo_valid && onward_ok;
  assign direct_data = fifo_data;
  assign stage_valid = (state == STAGE) && fifo_valid && onward_ok;
  assign stage_data = fifo_data;

  wire job_pop = direct_valid && direct_ready;
  wire stage_pop = stage_valid && stage_ready;
  wire pass_pop = (state == PASS) && fifo_valid && onward_ready;
  wire drop_pop = (state == DROP) && fifo_valid;
  wire beat_pop = job_pop || stage_pop || pass_pop || drop_pop;
  wire last_pop = beat_pop && (remaining == 8'd1);

  assign fifo_pop = ((state == IDLE) && fifo_valid) || beat_pop;

  // Forward the header, then every beat that leaves the FIFO
  assign onward_valid = (state == HEADER) || (forward_q && (job_pop || stage_pop)) || ((state == PASS) && fifo_valid);
  assign onward_data = (state == HEADER) ? {108'd0, shift_q, layers_q, subband_q, 4'd2} : fifo_data;
  assign onward_last = (state != HEADER) && (remaining == 8'd1);

  // Keep the header as it is taken
  wire header_clk;

  epc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (state == IDLE && fifo_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    kind_q <= in_kind;
    subband_q <= in_subband;
    hot_q <= decode(in_subband);
    layers_q <= in_layers;
    shift_q <= fifo_data[19:14];
    is_eigen <= in_eigen;
    is_abort <= in_abort;
    is_wrong <= in_wrong;
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      forward_q <= 1'b0;
    end else begin
      case (state)

        // Take the header off the FIFO
        IDLE: begin
          if (fifo_valid)
            state <= HOLD;
        end

        // Wait for a decision on the message
        HOLD: begin
          if (is_bad) begin
            state <= IDLE;
          end else if (is_wrong) begin
            state <= DROP;
            remaining <= beats;
          end else if (take_job || take_stage) begin
            state <= forward ? HEADER : (take_stage ? STAGE : JOB);
            staged <= take_stage;
            forward_q <= forward;
            remaining <= beats;
          end else if (take_drop) begin
            state <= DROP;
            remaining <= beats;
          end else if (take_done) begin
            state <= IDLE;
          end else if (is_eigen && hit) begin
            state <= DROP;
            remaining <= beats;
          end
        end

        // Send the header upstream first; drop the message if it dies before
        HEADER: begin
          if (onward_ready)
            state <= hit ? PASS : (staged ? STAGE : JOB);
          else if (hit)
            state <= DROP;
        end

        // Stream the data beats; after an abort, only pass them on
        default: begin
          if (beat_pop)
            remaining <= remaining - 8'd1;
          if (last_pop)
            state <= IDLE;
          else if ((state == JOB || state == STAGE) && hit)
            state <= forward_q ? PASS : DROP;
        end

      endcase
    end
  end

endmodule
