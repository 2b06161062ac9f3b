// Upstream message parser

module epc_strip_gram_rx (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          clear,
  input          gram_allowed,
  input          fifo_valid,
  input  [127:0] fifo_data,
  output         fifo_pop,
  output         head_gram,
  output         head_abort,
  output [4:0]   head_subband,
  output [17:0]  head_hot,
  output [4:0]   head_layers,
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
  input          stage_ready
);

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] HOLD  = 3'd1;
  localparam [2:0] JOB   = 3'd2;
  localparam [2:0] STAGE = 3'd3;
  localparam [2:0] DROP  = 3'd4;

  reg  [2:0] state;
  reg  [3:0] kind_q;
  reg  [4:0] subband_q;
  reg  [17:0] hot_q;
  reg        is_gram;
  reg        is_abort;
  reg        is_wrong;
  reg  [4:0] layers_q;
  reg  [7:0] remaining;
  wire [7:0] beats;

  epc_strip_length u_length (
    .eigen  (kind_q == 4'd2),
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
  wire       in_gram = (in_kind == 4'd1) && in_layers_ok && in_subband_ok && gram_allowed;
  wire       in_abort = (in_kind == 4'd3) && in_subband_ok;
  wire       in_wrong = in_layers_ok && in_subband_ok && ((in_kind == 4'd2) || (in_kind == 4'd1 && !gram_allowed));

  wire       is_bad = !is_gram && !is_abort && !is_wrong;
  wire       hit = abort_valid && (abort_subband == subband_q);

  assign head_gram = (state == HOLD) && is_gram;
  assign head_abort = (state == HOLD) && is_abort;
  assign head_subband = subband_q;
  assign head_hot = hot_q;
  assign head_layers = layers_q;
  assign unknown = (state == HOLD) && (is_wrong || is_bad);

  // Pass data beats to the job, to staging or nowhere
  assign direct_valid = (state == JOB) && fifo_valid;
  assign direct_data = fifo_data;
  assign stage_valid = (state == STAGE) && fifo_valid;
  assign stage_data = fifo_data;

  wire beat_pop = (direct_valid && direct_ready) || ((state == STAGE) && fifo_valid && stage_ready) || ((state == DROP) && fifo_valid);
  wire last_pop = beat_pop && (remaining == 8'd1);

  assign fifo_pop = ((state == IDLE) && fifo_valid) || beat_pop;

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
    is_gram <= in_gram;
    is_abort <= in_abort;
    is_wrong <= in_wrong;
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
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
          end else if (take_job) begin
            state <= JOB;
            remaining <= beats;
          end else if (take_stage) begin
            state <= STAGE;
            remaining <= beats;
          end else if (take_drop) begin
            state <= DROP;
            remaining <= beats;
          end else if (take_done) begin
            state <= IDLE;
          end else if (is_gram && hit) begin
            state <= DROP;
            remaining <= beats;
          end
        end

        // Stream the data beats, and drop the rest after an abort
        default: begin
          if (beat_pop)
            remaining <= remaining - 8'd1;
          if (last_pop)
            state <= IDLE;
          else if (state == STAGE && hit)
            state <= DROP;
          else if (state == JOB && hit)
            state <= DROP;
        end

      endcase
    end
  end

endmodule
