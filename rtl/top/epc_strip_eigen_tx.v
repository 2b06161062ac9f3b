// Upstream message framer

module epc_strip_eigen_tx (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          clear,
  input          job_open,
  input  [4:0]   job_subband,
  input  [4:0]   job_layers,
  input  [5:0]   job_shift,
  input          job_abort,
  input          abort_request,
  input  [4:0]   abort_subband,
  input  [4:0]   abort_layers,
  output         abort_busy,
  input          onward_valid,
  input  [127:0] onward_data,
  input          onward_last,
  output         onward_ready,
  input          eout_valid,
  input  [127:0] eout_data,
  output         eout_ready,
  output         tx_valid,
  output [127:0] tx_data,
  input          tx_ready
);

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] FORWARD = 2'd1;
  localparam [1:0] BODY    = 2'd2;
  localparam [1:0] PAD     = 2'd3;

  reg  [1:0] state;
  reg        header_pending;
  reg  [4:0] header_subband;
  reg  [4:0] header_layers;
  reg        abort_pending;
  reg  [4:0] abort_subband_q;
  reg  [4:0] abort_layers_q;
  reg  [7:0] remaining;
  wire [7:0] eigen_beats;

  epc_strip_length u_length (
    .eigen  (1'b1),
    .layers (header_layers),
    .beats  (eigen_beats)
  );

  // Between messages, an abort header goes first, then a forwarded
  // message, then the tail's own once its shift is known
  wire send_abort = (state == IDLE) && abort_pending;
  wire open_forward = (state == IDLE) && !abort_pending && onward_valid;
  wire send_header = (state == IDLE) && !abort_pending && !onward_valid && header_pending && eout_valid;

  wire [127:0] abort_beat = {108'd0, 6'd0, abort_layers_q, abort_subband_q, 4'd3};
  wire [127:0] header_beat = {108'd0, job_shift, header_layers, header_subband, 4'd2};

  assign onward_ready = ((state == IDLE && !abort_pending) || state == FORWARD) && tx_ready;
  assign eout_ready = (state == BODY) && tx_ready;
  assign abort_busy = abort_pending;

  assign tx_valid = send_abort || send_header || state == PAD || (state == BODY && eout_valid) || ((open_forward || state == FORWARD) && onward_valid);
  assign tx_data = send_abort ? abort_beat : (send_header ? header_beat : (state == PAD ? 128'd0 : (state == BODY ? eout_data : onward_data)));

  wire body_beat = tx_ready && ((state == BODY && eout_valid) || state == PAD);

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

      // Hold the link for a forwarded message until its last beat
      if (open_forward && tx_ready)
        state <= FORWARD;
      if (state == FORWARD && onward_valid && tx_ready && onward_last)
        state <= IDLE;

      // Send the tail's header, then its beats, padded with zeros after an abort
      if (send_header && tx_ready) begin
        header_pending <= 1'b0;
        state <= job_abort ? PAD : BODY;
        remaining <= eigen_beats;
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
