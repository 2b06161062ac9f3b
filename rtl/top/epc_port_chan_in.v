// Channel row input port

module epc_port_chan_in (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          chan_in_valid,
  input  [127:0] chan_in_data,
  output         chan_in_ready,
  input          ready_next,
  output         ready_now,
  output         beat_valid,
  output [127:0] beat_data
);

  reg         valid_q;
  reg         ready_q;
  reg         ready_seen_q;
  reg [127:0] data_q;
  wire        data_clk;

  // Capture the pins and remember what ready showed
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      valid_q <= chan_in_valid;
      ready_q <= ready_next;
      ready_seen_q <= ready_q;
    end
  end

  // Load the data only while ready is shown
  epc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk)
    data_q <= chan_in_data;

  assign chan_in_ready = ready_q;
  assign ready_now = ready_q;
  assign beat_valid = valid_q && ready_seen_q;
  assign beat_data = data_q;

endmodule
