// Precoder row output port

module epc_port_prec_out (
  input          clk,
  input          rst_n,
  input          scan_en,
  output         prec_out_valid,
  output [127:0] prec_out_data,
  input          prec_out_ready,
  input          job_open,
  input          job_close,
  input          job_abort,
  input          pout_valid,
  input  [127:0] pout_data,
  output         pout_ready
);

  reg         out_valid_q;
  reg [127:0] out_data_q;
  reg         skid_valid_q;
  reg [127:0] skid_data_q;
  reg [5:0]   count_q;
  reg         open_q;
  reg         pad_q;
  wire        out_clk;
  wire        skid_clk;

  // Fill an aborted subband up to 64 beats with zeros
  wire         pad_active = pad_q && count_q != 6'd0;
  wire         in_valid = pad_active || (open_q && pout_valid);
  wire [127:0] in_data = pad_active ? 128'd0 : pout_data;
  wire         accept = in_valid && !skid_valid_q;

  // The ready pin selects hold or load of the output register, so that
  // valid and data stay until the beat is taken.
  wire load = !out_valid_q || prec_out_ready;

  assign pout_ready = open_q && !pad_active && !skid_valid_q;

  // Track the output and skid registers
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      count_q <= 6'd0;
      open_q <= 1'b0;
      pad_q <= 1'b0;
    end else begin
      if (load)
        out_valid_q <= skid_valid_q || accept;
      if (load)
        skid_valid_q <= 1'b0;
      else if (accept)
        skid_valid_q <= 1'b1;
      if (accept)
        count_q <= count_q + 6'd1;
      if (job_close || job_abort)
        open_q <= 1'b0;
      else if (job_open)
        open_q <= 1'b1;
      if (job_abort)
        pad_q <= 1'b1;
      else if (count_q == 6'd0)
        pad_q <= 1'b0;
    end
  end

  // Load the data registers behind gates
  epc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load && (skid_valid_q || accept)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk)
    out_data_q <= skid_valid_q ? skid_data_q : in_data;

  epc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept && out_valid_q),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk)
    skid_data_q <= in_data;

  assign prec_out_valid = out_valid_q;
  assign prec_out_data = out_data_q;

endmodule
