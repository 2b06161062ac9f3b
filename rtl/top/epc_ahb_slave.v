// AHB-Lite register slave

module epc_ahb_slave (
  input         hclk,
  input         hresetn,
  input         scan_en,
  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  input         config_issue,
  input  [3:0]  clear_restore,
  input         realign_restore,
  input  [83:0] status_copy,
  input  [3:0]  error_copy,
  output        ahb_hreadyout,
  output [31:0] ahb_hrdata,
  output        ahb_hresp,
  output        config_written,
  output [49:0] config_next
);

  localparam ID = 32'h4550_4301;

  reg         hreadyout_q;
  reg         hresp_q;
  reg  [9:0]  read_select;
  reg  [4:0]  write_select;
  reg         enable;
  reg  [1:0]  role;
  reg  [4:0]  layers;
  reg  [31:0] sigma2;
  reg  [3:0]  clear_pending;
  reg  [4:0]  next_subband;
  reg         realign_pending;
  wire        accept;
  wire [3:0]  index;
  wire        legal;
  wire [9:0]  index_select;
  wire        checked_write;
  wire        checked_ok;
  wire        error_first;
  wire        read_wait;
  wire        layers_ok;
  wire        sigma2_ok;
  wire        next_ok;
  wire        write_ctrl;
  wire        write_layers;
  wire        write_sigma2;
  wire        write_error;
  wire        write_next;
  wire        enable_next;
  wire [1:0]  role_next;
  wire [4:0]  layers_next;
  wire [31:0] sigma2_next;
  wire [3:0]  clear_next;
  wire        realign_next;
  wire [4:0]  next_value;
  wire        sigma2_enable;
  wire        sigma2_clock;
  wire [31:0] status_value;

  // Decode the address phase
  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign index = ahb_haddr[5:2];
  assign legal = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0) & (index <= 4'd9) & (ahb_hsize == 3'b010);
  assign index_select = 10'd1 << index;
  assign checked_write = ahb_hwrite & (index_select[2] | index_select[3] | index_select[9]);

  // Check write data in the data phase
  assign layers_ok = (ahb_hwdata[31:5] == 27'd0) & (ahb_hwdata[4:0] != 5'd0) & (ahb_hwdata[4:0] <= 5'd16);
  assign sigma2_ok = (ahb_hwdata != 32'd0);
  assign next_ok = (ahb_hwdata[31:5] == 27'd0) & (ahb_hwdata[4:0] <= 5'd17);

  // Step the data phase. Reads and the writes of LAYERS, SIGMA2 and
  // NEXT_SUBBAND take one wait state, the latter because their data decides
  // the response.
  assign error_first = hresp_q & ~hreadyout_q;
  assign checked_ok = write_select[1] ? layers_ok : (write_select[2] ? sigma2_ok : next_ok);
  assign read_wait = (read_select != 10'd0) & ~hreadyout_q;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      read_select <= 10'd0;
      write_select <= 5'd0;
    end else if (error_first) begin
      hreadyout_q <= 1'b1;
    end else if (write_select[1] | write_select[2] | write_select[4]) begin
      hreadyout_q <= checked_ok;
      hresp_q <= ~checked_ok;
      write_select <= 5'd0;
    end else if (read_wait) begin
      hreadyout_q <= 1'b1;
    end else begin
      hreadyout_q <= ~(accept & (~legal | ~ahb_hwrite | checked_write));
      hresp_q <= accept & ~legal;
      read_select <= index_select & {10{accept & legal & ~ahb_hwrite}};
      write_select <= {index_select[9], index_select[5], index_select[3:1]} & {5{accept & legal & ahb_hwrite}};
    end
  end

  // Update the registers
  assign write_ctrl = write_select[0];
  assign write_layers = write_select[1] & layers_ok;
  assign write_sigma2 = write_select[2] & sigma2_ok;
  assign write_error = write_select[3];
  assign write_next = write_select[4] & next_ok;

  assign enable_next = write_ctrl ? ahb_hwdata[0] : enable;
  assign role_next = write_ctrl ? ahb_hwdata[2:1] : role;
  assign layers_next = write_layers ? ahb_hwdata[4:0] : layers;
  assign sigma2_next = write_sigma2 ? ahb_hwdata : sigma2;
  assign clear_next = clear_pending | (ahb_hwdata[3:0] & {4{write_error}});
  assign realign_next = realign_pending | write_next;
  assign next_value = write_next ? ahb_hwdata[4:0] : next_subband;

  always @(posedge hclk) begin
    if (!hresetn) begin
      enable <= 1'b0;
      role <= 2'd0;
      layers <= 5'd16;
      clear_pending <= 4'd0;
    end else begin
      enable <= enable_next;
      role <= role_next;
      layers <= layers_next;
      clear_pending <= (clear_next & {4{~config_issue}}) | clear_restore;
    end
  end

  // Keep a NEXT_SUBBAND write until a configuration word carries it, like
  // the error clears
  always @(posedge hclk) begin
    if (!hresetn) begin
      next_subband <= 5'd0;
      realign_pending <= 1'b0;
    end else begin
      if (write_next)
        next_subband <= ahb_hwdata[4:0];
      realign_pending <= (realign_next & ~config_issue) | realign_restore;
    end
  end

  assign sigma2_enable = write_sigma2 | ~hresetn;

  epc_clock_gate u_sigma2_gate (
    .clk         (hclk),
    .enable      (sigma2_enable),
    .test_enable (scan_en),
    .gated_clk   (sigma2_clock)
  );

  always @(posedge sigma2_clock) begin
    if (!hresetn)
      sigma2 <= 32'h0000_0100;
    else
      sigma2 <= ahb_hwdata;
  end

  assign config_written = write_ctrl | write_layers | write_sigma2 | write_error | write_next;
  assign config_next = {realign_next, next_value, clear_next, sigma2_next, layers_next, role_next, enable_next};

  // Select the read data after the flops
  assign status_value = {23'd0, status_copy[8:0]};

  assign ahb_hrdata = ({32{read_select[0]}} & ID)
                    | ({32{read_select[1]}} & {29'd0, role, enable})
                    | ({32{read_select[2]}} & {27'd0, layers})
                    | ({32{read_select[3]}} & sigma2)
                    | ({32{read_select[4]}} & status_value)
                    | ({32{read_select[5]}} & {28'd0, error_copy})
                    | ({32{read_select[6]}} & status_copy[40:9])
                    | ({32{read_select[7]}} & status_copy[72:41])
                    | ({32{read_select[8]}} & {26'd0, status_copy[78:73]})
                    | ({32{read_select[9]}} & {27'd0, status_copy[83:79]});

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

endmodule
