// Wrapper and model bench

module tb_common;

  logic         clk = 1'b0;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] rdata;
  logic [63:0]  rdata64;
  logic [31:0]  rdata32;
  logic         enable;
  logic         test_enable;
  logic         gated_clk;
  logic         rst_n_in;
  logic         test_mode;
  logic         rst_n_out;
  logic [3:0]   sync_d;
  logic [3:0]   sync_q;
  int           errors = 0;
  int           gated_edges = 0;

  always #5 clk = ~clk;

  epc_sram_256x128 u_ram128 (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
  epc_sram_256x64 u_ram64 (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata[63:0]), .rdata(rdata64));
  epc_sram_256x32 u_ram32 (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata[31:0]), .rdata(rdata32));
  epc_clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(test_enable), .gated_clk(gated_clk));
  epc_reset_sync u_reset (.clk(clk), .rst_n_in(rst_n_in), .test_mode(test_mode), .rst_n_out(rst_n_out));
  epc_sync #(.WIDTH(4)) u_sync (.clk(clk), .d(sync_d), .q(sync_q));

  always @(posedge gated_clk) gated_edges <= gated_edges + 1;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  initial begin
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    enable = 1'b0;
    test_enable = 1'b0;
    rst_n_in = 1'b0;
    test_mode = 1'b0;
    sync_d = 4'h0;

    $display("sram: write replaces the word");
    access(1'b1, 8'd7, {4{32'hffff_0000}});
    access(1'b1, 8'd7, {4{32'h0000_ffff}});
    access(1'b0, 8'd7, '0);
    check(rdata == {4{32'h0000_ffff}}, "128-bit word not replaced");
    check(rdata64 == {2{32'h0000_ffff}}, "64-bit word not replaced");
    check(rdata32 == 32'h0000_ffff, "32-bit word not replaced");

    $display("sram: a write reads the old word, idle keeps the read data");
    access(1'b1, 8'd7, {4{32'h1234_5678}});
    check(rdata == {4{32'h0000_ffff}}, "write does not read the old word");
    access(1'b0, 8'd7, '0);
    repeat (3) @(negedge clk);
    check(rdata == {4{32'h1234_5678}}, "read data lost while idle");
    check(rdata32 == 32'h1234_5678, "32-bit read data lost while idle");

    $display("clock gate: enable, test enable");
    @(negedge clk);
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "gated clock runs while disabled");
    enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_edges == 4, "gated clock misses edges while enabled");
    enable = 1'b0;
    test_enable = 1'b1;
    gated_edges = 0;
    repeat (3) @(negedge clk);
    check(gated_edges == 3, "test enable does not open the gate");
    test_enable = 1'b0;

    $display("clock gate: enable raised while clk is high");
    @(posedge clk);
    #1 enable = 1'b1;
    #1 check(gated_clk == 1'b0, "gated clock glitches on a late enable");
    @(negedge clk);
    enable = 1'b0;

    $display("reset synchronizer: two-cycle latency and bypass");
    @(negedge clk);
    rst_n_in = 1'b1;
    @(negedge clk);
    check(rst_n_out == 1'b0, "reset released after one cycle");
    @(negedge clk);
    check(rst_n_out == 1'b1, "reset not released after two cycles");
    rst_n_in = 1'b0;
    test_mode = 1'b1;
    #1 check(rst_n_out == 1'b0, "test mode does not bypass the flops");
    test_mode = 1'b0;
    rst_n_in = 1'b1;

    $display("synchronizer: two-cycle latency");
    @(negedge clk);
    sync_d = 4'ha;
    @(negedge clk);
    check(sync_q == 4'h0, "synchronizer passes after one cycle");
    @(negedge clk);
    check(sync_q == 4'ha, "synchronizer does not pass after two cycles");

    if (errors == 0)
      $display("PASS tb_common");
    else
      $error("tb_common: %0d errors", errors);
    $finish;
  end

endmodule
