// Register crossing, fabric side

module epc_reg_host (
  input         hclk,
  input         hresetn,
  input         scan_en,
  input         frozen,
  input         clear,
  input         own_reset_request,
  input         core_reset_seen,
  input         config_written,
  input  [49:0] config_next,
  input  [1:0]  config_ack_sync,
  input         status_request_sync,
  input  [87:0] status_held,
  output [1:0]  config_request,
  output [49:0] config_slot0,
  output [49:0] config_slot1,
  output        config_issue,
  output [3:0]  clear_restore,
  output        realign_restore,
  output        status_ack,
  output [83:0] status_copy,
  output [3:0]  error_copy
);

  reg         armed;
  reg         clear_q;
  reg  [1:0]  request;
  reg         turn;
  reg         dirty;
  reg  [49:0] slot0;
  reg  [49:0] slot1;
  reg         ack;
  reg  [83:0] status_word;
  reg  [3:0]  error_word;
  wire        active;
  wire [1:0]  slot_busy;
  wire        issue;
  wire        issue0;
  wire        issue1;
  wire        slot0_clock;
  wire        slot1_clock;
  wire        status_capture;
  wire        status_enable;
  wire        status_clock;

  // Resume after a clear only once the core side's handshake bits are
  // seen at zero. They can arrive after the reset exchange has ended, and
  // a late change would pass for a handshake. Disarm only where a clear
  // starts, because the other side may already run again at its end.
  always @(posedge hclk) begin
    clear_q <= clear;
    armed <= (armed & ~(clear & ~clear_q)) | ({config_ack_sync, status_request_sync} == 3'b000);
  end

  assign active = ~frozen & armed;

  // Send the newest register values in the two slots by turns. Two slots
  // are needed to reach the core within 16 cycles: a write that finds both
  // in flight waits at most three fabric cycles for the older one.
  assign slot_busy = request ^ config_ack_sync;
  assign issue = active & (dirty | config_written) & ~slot_busy[turn];
  assign issue0 = issue & ~turn;
  assign issue1 = issue & turn;

  always @(posedge hclk) begin
    if (clear) begin
      request <= 2'b00;
      turn <= 1'b0;
      dirty <= 1'b1;
    end else if (issue) begin
      request[turn] <= ~request[turn];
      turn <= ~turn;
      dirty <= 1'b0;
    end else if (config_written) begin
      dirty <= 1'b1;
    end
  end

  epc_clock_gate u_slot0_gate (
    .clk         (hclk),
    .enable      (issue0),
    .test_enable (scan_en),
    .gated_clk   (slot0_clock)
  );

  epc_clock_gate u_slot1_gate (
    .clk         (hclk),
    .enable      (issue1),
    .test_enable (scan_en),
    .gated_clk   (slot1_clock)
  );

  always @(posedge slot0_clock) begin
    slot0 <= config_next;
  end

  always @(posedge slot1_clock) begin
    slot1 <= config_next;
  end

  // Return the error clears of slots in flight when a core reset stops the
  // handshake, so that the reload carries them. A slot that the core took
  // just before its reset is then applied twice, which leaves the bits
  // cleared. After a fabric reset the bits are reset anyway. A NEXT_SUBBAND
  // write in flight returns the same way, so that it numbers the first
  // subband after the core reset.
  wire restore = clear & ~clear_q & ~own_reset_request;

  assign clear_restore = ((slot0[43:40] & {4{slot_busy[0]}}) | (slot1[43:40] & {4{slot_busy[1]}}))
                       & {4{restore}};
  assign realign_restore = ((slot0[49] & slot_busy[0]) | (slot1[49] & slot_busy[1])) & restore;

  // Take each status word that the core offers
  assign status_capture = active & (status_request_sync != ack);

  always @(posedge hclk) begin
    if (clear)
      ack <= 1'b0;
    else if (status_capture)
      ack <= ~ack;
  end

  // Keep the status copy through a fabric reset, because it mirrors the
  // core, and empty it while the core is in reset.
  assign status_enable = status_capture | core_reset_seen;

  epc_clock_gate u_status_gate (
    .clk         (hclk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always @(posedge status_clock) begin
    if (core_reset_seen)
      status_word <= 84'd0;
    else
      status_word <= {status_held[87:13], status_held[8:0]};
  end

  always @(posedge hclk) begin
    if (!hresetn)
      error_word <= 4'd0;
    else if (status_capture)
      error_word <= status_held[12:9];
  end

  assign config_issue = issue;
  assign config_request = request;
  assign config_slot0 = slot0;
  assign config_slot1 = slot1;
  assign status_ack = ack;
  assign status_copy = status_word;
  assign error_copy = error_word;

endmodule
