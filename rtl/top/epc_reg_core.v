// Register crossing, core side

module epc_reg_core (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         frozen,
  input         clear,
  input         host_reset_seen,
  input  [1:0]  config_request_sync,
  input  [49:0] config_slot0,
  input  [49:0] config_slot1,
  input         status_ack_sync,
  input         status_busy,
  input  [4:0]  status_held,
  input         status_up_link,
  input         status_dn_link,
  input  [3:0]  error_set,
  input  [31:0] done_count,
  input  [31:0] abort_count,
  input  [5:0]  last_shift,
  input  [4:0]  status_next,
  output [1:0]  config_ack,
  output        status_request,
  output [87:0] status_word,
  output        cfg_enable,
  output [1:0]  cfg_role,
  output [4:0]  cfg_layers,
  output [31:0] cfg_sigma2,
  output        cfg_realign,
  output [4:0]  cfg_next_subband,
  output        cfg_loaded
);

  reg         armed;
  reg         clear_q;
  reg  [1:0]  ack;
  reg         next_slot;
  reg  [39:0] copy;
  reg  [4:0]  next_subband;
  reg         realign;
  reg         loaded;
  reg  [3:0]  error;
  reg         request;
  reg  [87:0] held;
  wire        active;
  wire [49:0] slot;
  wire [3:0]  error_clear;
  wire        config_capture;
  wire        copy_enable;
  wire        copy_clock;
  wire        status_capture;
  wire        held_clock;

  // Resume after a clear only once the fabric side's handshake bits are
  // seen at zero. They can arrive after the reset exchange has ended, and
  // a late change would pass for a handshake. Disarm only where a clear
  // starts, because the other side may already run again at its end.
  always @(posedge clk) begin
    clear_q <= clear;
    armed <= (armed & ~(clear & ~clear_q)) | ({config_request_sync, status_ack_sync} == 3'b000);
  end

  assign active = ~frozen & armed;

  // Take the slots in the order they were sent
  assign slot = next_slot ? config_slot1 : config_slot0;
  assign config_capture = active & (config_request_sync[next_slot] != ack[next_slot]);

  always @(posedge clk) begin
    if (clear) begin
      ack <= 2'b00;
      next_slot <= 1'b0;
    end else if (config_capture) begin
      ack[next_slot] <= ~ack[next_slot];
      next_slot <= ~next_slot;
    end
  end

  // Load the core's copies, reset values during the core reset
  assign copy_enable = config_capture | ~rst_n;

  epc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always @(posedge copy_clock) begin
    if (!rst_n) begin
      copy <= {32'h0000_0100, 5'd16, 2'd0, 1'b0};
      next_subband <= 5'd0;
    end else begin
      copy <= slot[39:0];
      next_subband <= slot[48:44];
    end
  end

  // Pass a NEXT_SUBBAND write on as a one-cycle pulse. Like the error
  // clears it is an event, so it is never applied again from a later word.
  always @(posedge clk) begin
    if (!rst_n)
      realign <= 1'b0;
    else
      realign <= config_capture & slot[49];
  end

  always @(posedge clk) begin
    if (!rst_n)
      loaded <= 1'b0;
    else if (config_capture)
      loaded <= 1'b1;
  end

  // Apply error clears here, so that a set in the same cycle wins. The
  // bits belong to the register port, so only the fabric reset clears them.
  assign error_clear = slot[43:40] & {4{config_capture}};

  always @(posedge clk) begin
    if (host_reset_seen)
      error <= 4'd0;
    else
      error <= (error & ~error_clear) | error_set;
  end

  // Offer a new status word each time the last one was taken
  assign status_capture = active & (request == status_ack_sync);

  always @(posedge clk) begin
    if (clear)
      request <= 1'b0;
    else if (status_capture)
      request <= ~request;
  end

  epc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always @(posedge held_clock) begin
    held <= {status_next, last_shift, abort_count, done_count, error, status_held, status_busy, status_dn_link, status_up_link, loaded};
  end

  assign config_ack = ack;
  assign status_request = request;
  assign status_word = held;
  assign cfg_enable = copy[0];
  assign cfg_role = copy[2:1];
  assign cfg_layers = copy[7:3];
  assign cfg_sigma2 = copy[39:8];
  assign cfg_realign = realign;
  assign cfg_next_subband = next_subband;
  assign cfg_loaded = loaded;

endmodule
