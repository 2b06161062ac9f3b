// Register unit model for the strip bench

// The bench sets the configuration outputs directly, and hresetn returns
// them to their reset values and clears the errors after two clk cycles.
// The copies are loaded eight cycles after the core reset, and the error
// pulses are kept.
module epc_registers (
  input               hclk,
  input               hresetn,
  input               clk,
  input               rst_n,
  input               scan_en,
  input               ahb_hsel,
  input        [11:0] ahb_haddr,
  input        [1:0]  ahb_htrans,
  input               ahb_hwrite,
  input        [2:0]  ahb_hsize,
  input        [2:0]  ahb_hburst,
  input        [3:0]  ahb_hprot,
  input        [31:0] ahb_hwdata,
  input               ahb_hready,
  output              ahb_hreadyout,
  output       [31:0] ahb_hrdata,
  output              ahb_hresp,
  input               status_busy,
  input        [4:0]  status_held,
  input               status_up_link,
  input               status_dn_link,
  input        [3:0]  error_set,
  input        [31:0] done_count,
  input        [31:0] abort_count,
  input        [5:0]  last_shift,
  input        [4:0]  status_next,
  output logic        cfg_enable = 1'b0,
  output logic [1:0]  cfg_role = 2'd0,
  output logic [4:0]  cfg_layers = 5'd16,
  output logic [31:0] cfg_sigma2 = 32'h100,
  output logic        cfg_realign = 1'b0,
  output logic [4:0]  cfg_next_subband = 5'd0,
  output logic        cfg_loaded
);

  logic [3:0] errors;
  logic [3:0] load_count;
  logic [1:0] fabric_sync = 2'b11;

  // return the copies to their reset values while hresetn is seen low
  always @(posedge clk) begin
    fabric_sync <= {fabric_sync[0], hresetn};
    if (!fabric_sync[1]) begin
      cfg_enable <= 1'b0;
      cfg_role <= 2'd0;
      cfg_layers <= 5'd16;
      cfg_sigma2 <= 32'h100;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
      load_count <= 4'd0;
      errors <= 4'd0;
    end else begin
      if (load_count != 4'd8)
        load_count <= load_count + 4'd1;
      else
        cfg_loaded <= 1'b1;
      errors <= fabric_sync[1] ? (errors | error_set) : 4'd0;
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = 32'd0;
  assign ahb_hresp = 1'b0;

endmodule
