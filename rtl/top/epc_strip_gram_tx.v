// Downstream message framer

module epc_strip_gram_tx (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          clear,
  input          job_open,
  input  [4:0]   job_subband,
  input  [4:0]   job_layers,
  input          job_abort,
  input          abort_request,
  input  [4:0]   abort_subband,
  input  [4:0]   abort_layers,
  output         abort_busy,
  input          gout_valid,
  input  [127:0] gout_data,
  output         gout_ready,
  output         tx_valid,
  output [127:0] tx_data,
  input          tx_ready
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] BODY = 2'd1;
  localparam [1:0] PAD  = 2'd2;

  reg  [1:0] state;
  reg        header_pending;
  reg  [4:0] header_subband;
  reg  [4:0] header_layers;
  reg        abort_pending;
  reg  [4:0] abort_subband_q;
  reg  [4:0] abort_layers_q;
  reg  [7:0] remaining;
  wire [7:0] gram_beats;

  epc_strip_length u_length (
    .eigen  (1'b0),
    .layers (header_layers),
    .beats  (gram_beats)
  );

  // Put an abort header between messages, ahead of the next Gram header
  wire send_abort = (state == IDLE) && abort_pending;
  wire send_header = (state == IDLE) && !abort_pending && header_pending;

  wire [127:0] abort_beat = {108'd0, 6'd0, abort_layers_q, abort_subband_q, 4'd3};
  wire [127:0] header_beat = {108'd0, 6'd0, header_layers, header_subband, 4'd1};

  assign tx_valid = send_abort || send_header || (state == BODY && gout_valid) || (state == PAD);
  assign tx_data = send_abort ? abort_beat : (send_header ? header_beat : (state == PAD ? 128'd0 : gout_data));
  assign gout_ready = (state == BODY) && tx_ready;
  assign abort_busy = abort_pending;

  wire body_beat = tx_ready && ((state == BODY && gout_valid) || state == PAD);

  // Keep the header fields of the next messages
  wire header_clk;
  wire abort_clk;

  epc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (job_open),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    header_subband <= job_subband;
    header_layers <= job_layers;
  end

  epc_clock_gate u_abort_gate (
    .clk         (clk),
    .enable      (abort_request),
    .test_enable (scan_en),
    .gated_clk   (abort_clk)
  );

  always @(posedge abort_clk) begin
    abort_subband_q <= abort_subband;
    abort_layers_q <= abort_layers;
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      header_pending <= 1'b0;
      abort_pending <= 1'b0;
    end else begin

      // Latch the requests
      if (abort_request) begin
        abort_pending <= 1'b1;
      end else if (send_abort && tx_ready) begin
        abort_pending <= 1'b0;
      end
      if (job_abort) begin
        header_pending <= 1'b0;
      end else if (job_open) begin
        header_pending <= 1'b1;
      end

      // Send the header, then the sequencer's beats, padded with zeros after an abort
      if (send_header && tx_ready) begin
        header_pending <= 1'b0;
        state <= job_abort ? PAD : BODY;
        remaining <= gram_beats;
      end
      if (body_beat) begin
        remaining <= remaining - 8'd1;
        if (remaining == 8'd1)
          state <= IDLE;
        else if (job_abort)
          state <= PAD;
      end else if (state == BODY && job_abort) begin
        state <= PAD;
      end
    end
  end

endmodule
