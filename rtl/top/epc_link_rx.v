// Chain link receiver

module epc_link_rx (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          link_up,
  input          rx_valid,
  input  [127:0] rx_data,
  input          out_pop,
  input          flush,
  output         credit,
  output         out_valid,
  output [127:0] out_data
);

  localparam DEPTH = 8;

  wire       clear;
  wire [3:0] count;
  wire [3:0] leaving;
  reg        link_up_q;
  reg  [3:0] owed;

  // Empty the FIFO on a flush or while the link is down. A flush also drops
  // the beat that arrives with it, so that every beat held after a flush
  // arrived later.
  assign clear = flush | ~link_up;

  epc_fifo #(
    .WIDTH         (128),
    .DEPTH         (DEPTH),
    .POINTER_WIDTH (3)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .push      (rx_valid),
    .push_data (rx_data),
    .pop       (out_pop),
    .out_valid (out_valid),
    .out_data  (out_data),
    .count     (count)
  );

  // Count beats that leave
  assign leaving = flush ? count + {3'b000, rx_valid} : {3'b000, out_pop & out_valid};

  // Return all credits when the link comes up, then one per beat
  always @(posedge clk) begin
    if (!rst_n || !link_up) begin
      link_up_q <= 1'b0;
      owed <= 4'd0;
    end else begin
      link_up_q <= 1'b1;
      if (!link_up_q)
        owed <= DEPTH;
      else
        owed <= owed + leaving - {3'b000, credit};
    end
  end

  assign credit = |owed;

endmodule
