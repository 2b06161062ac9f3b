// Chain link port registers

module epc_port_link (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          rx_valid_pin,
  input  [127:0] rx_data_pin,
  output         rx_credit_pin,
  output         tx_valid_pin,
  output [127:0] tx_data_pin,
  input          tx_credit_pin,
  output         node_ready_pin,
  input          peer_ready_pin,
  input          link_up,
  output         rx_valid,
  output [127:0] rx_data,
  input          rx_credit,
  input          tx_valid,
  input  [127:0] tx_data,
  output         tx_credit,
  input          node_ready,
  output         peer_ready
);

  reg         rx_valid_q;
  reg [127:0] rx_data_q;
  reg         rx_credit_q;
  reg         tx_valid_q;
  reg [127:0] tx_data_q;
  reg         tx_credit_q;
  reg         node_ready_q;
  reg         peer_ready_q;
  wire        rx_clk;
  wire        tx_clk;

  // Register the control pins both ways
  always @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      rx_credit_q <= 1'b0;
      tx_valid_q <= 1'b0;
      tx_credit_q <= 1'b0;
      node_ready_q <= 1'b0;
      peer_ready_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid_pin;
      rx_credit_q <= rx_credit;
      tx_valid_q <= tx_valid;
      tx_credit_q <= tx_credit_pin;
      node_ready_q <= node_ready;
      peer_ready_q <= peer_ready_pin;
    end
  end

  // Load received data only while the link is up
  epc_clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (link_up),
    .test_enable (scan_en),
    .gated_clk   (rx_clk)
  );

  always @(posedge rx_clk)
    rx_data_q <= rx_data_pin;

  // Load sent data only with a beat
  epc_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (tx_valid),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always @(posedge tx_clk)
    tx_data_q <= tx_data;

  assign rx_valid = rx_valid_q;
  assign rx_data = rx_data_q;
  assign rx_credit_pin = rx_credit_q;
  assign tx_valid_pin = tx_valid_q;
  assign tx_data_pin = tx_data_q;
  assign tx_credit = tx_credit_q;
  assign node_ready_pin = node_ready_q;
  assign peer_ready = peer_ready_q;

endmodule
