// Register unit bench

module tb_registers;

  // Half periods in ps, 983.04 MHz and 250 MHz unless given
  int          clk_half = 509;
  int          hclk_half = 2000;
  int          status_age_clk;
  int          write_limit_clk = 16;
  int          reset_clk = 0;
  int          reset_hclk = 0;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;

  initial begin
    void'($value$plusargs("clk_half=%d", clk_half));
    void'($value$plusargs("hclk_half=%d", hclk_half));
    status_age_clk = 32 * hclk_half / clk_half;
    if (hclk_half != 2000)
      write_limit_clk = 8 + 16 * hclk_half / clk_half;
    $display("clocks: half periods %0d ps and %0d ps", clk_half, hclk_half);
  end

  always #(clk_half) clk = ~clk;
  always #(hclk_half) hclk = ~hclk;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic        status_busy;
  logic [4:0]  status_held;
  logic        status_up_link;
  logic        status_dn_link;
  logic [3:0]  error_set = 4'd0;
  logic [31:0] done_count;
  logic [31:0] abort_count;
  logic [5:0]  last_shift;
  logic [4:0]  status_next;
  logic        cfg_realign;
  logic [4:0]  cfg_next_subband;
  logic        cfg_enable;
  logic [1:0]  cfg_role;
  logic [4:0]  cfg_layers;
  logic [31:0] cfg_sigma2;
  logic        cfg_loaded;

  epc_registers u_dut (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (3'b000),
    .ahb_hprot      (4'b0011),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .status_busy    (status_busy),
    .status_held    (status_held),
    .status_up_link (status_up_link),
    .status_dn_link (status_dn_link),
    .error_set      (error_set),
    .done_count     (done_count),
    .abort_count    (abort_count),
    .last_shift     (last_shift),
    .status_next    (status_next),
    .cfg_enable     (cfg_enable),
    .cfg_role       (cfg_role),
    .cfg_layers     (cfg_layers),
    .cfg_sigma2     (cfg_sigma2),
    .cfg_realign    (cfg_realign),
    .cfg_next_subband (cfg_next_subband),
    .cfg_loaded     (cfg_loaded)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, message);
    end
  endtask

  // Core model: every status input is a function of the core's cycle count
  int unsigned core_cycle = 0;
  int unsigned hclk_cycle = 0;
  int unsigned clk_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (!rst_n)
      core_cycle <= 0;
    else
      core_cycle <= core_cycle + 1;
  end

  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  function automatic logic [8:0] status_of(input int unsigned cycle);
    return {cycle[10:6], cycle[5], cycle[7], cycle[3], 1'b1};
  endfunction

  logic [8:0] status_now;

  always_comb begin
    done_count = core_cycle;
    abort_count = core_cycle >> 2;
    last_shift = core_cycle[9:4];
    status_next = 5'((core_cycle >> 6) % 18);
    status_now = status_of(core_cycle);
    {status_held, status_busy, status_dn_link, status_up_link} = status_now[8:1];
  end

  // NEXT_SUBBAND writes as the core receives them
  int         realign_pulses = 0;
  logic [4:0] realign_value;
  int unsigned realign_cycle;

  always @(posedge clk) begin
    if (cfg_realign === 1'b1) begin
      realign_pulses++;
      realign_value = cfg_next_subband;
      realign_cycle = clk_cycle;
    end
  end

  // Error bits as the core holds them, for checking reads against
  logic [3:0] error_history [int unsigned];

  always @(posedge clk) error_history[clk_cycle] = u_dut.u_core.error;

  // Once a side is out of its reset it must read known exchange bits, and
  // known handshake bits whenever it is not frozen. Look just after the
  // falling edge, where the bench changes the resets.
  int unknown_reads = 0;

  always @(negedge clk) begin
    #1;
    if (rst_n === 1'b1 && ($isunknown({u_dut.from_host[1:0], u_dut.core_frozen})
                           || (u_dut.core_frozen !== 1'b1 && $isunknown(u_dut.from_host[4:2])))) begin
      if (unknown_reads == 0)
        $display("FAIL %0t core side out of reset reads %b, frozen %b", $time, u_dut.from_host, u_dut.core_frozen);
      unknown_reads++;
    end
  end

  always @(negedge hclk) begin
    #1;
    if (hresetn === 1'b1 && ($isunknown({u_dut.from_core[1:0], u_dut.host_frozen})
                             || (u_dut.host_frozen !== 1'b1 && $isunknown(u_dut.from_core[4:2])))) begin
      if (unknown_reads == 0)
        $display("FAIL %0t fabric side out of reset reads %b, frozen %b", $time, u_dut.from_core, u_dut.host_frozen);
      unknown_reads++;
    end
  end

  // Stale copies after a fabric reset
  bit stale_watch = 1'b0;
  logic [4:0] layers_seen;

  // Writes before the reset raise LAYERS step by step, so a fall shows an
  // old write applied again.
  always @(posedge clk) begin
    if (stale_watch && cfg_layers < layers_seen) begin
      errors++;
      $display("FAIL %0t stale LAYERS %0d after %0d at the core after a fabric reset", $time, cfg_layers, layers_seen);
    end
    layers_seen <= cfg_layers;
  end

  // AHB-Lite master: a queue of transfers, run back to back
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          idle_before;
    bit          error;
    logic [31:0] rdata;
    int          waits;
    int unsigned first_data_clk;
    bit          error_shape_ok;
  } transfer_t;

  transfer_t transfers [$];

  function automatic transfer_t make(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                     input logic [2:0] size = 3'b010, input int idle_before = 0);
    transfer_t t;
    t.write = write;
    t.address = address;
    t.size = size;
    t.wdata = wdata;
    t.idle_before = idle_before;
    t.error = 1'b0;
    t.rdata = '0;
    t.waits = 0;
    t.error_shape_ok = 1'b1;
    return t;
  endfunction

  task automatic run_transfers();
    int next = 0;
    int data = -1;
    int idle = 0;
    bit driving = 1'b0;
    bit ready_now = 1'b0;
    bit error_first = 1'b0;
    bit first_pending = 1'b0;

    if (transfers.size() > 0)
      idle = transfers[0].idle_before;
    @(negedge hclk);
    while (next < transfers.size() || data >= 0) begin
      // Observe the data phase half a cycle before the edge
      ready_now = ahb_hreadyout;
      if (data >= 0) begin
        if (ready_now) begin
          transfers[data].error = ahb_hresp;
          transfers[data].rdata = ahb_hrdata;
          if (ahb_hresp && !error_first)
            transfers[data].error_shape_ok = 1'b0;
        end else begin
          transfers[data].waits++;
          if (error_first && !ahb_hresp)
            transfers[data].error_shape_ok = 1'b0;
          error_first = ahb_hresp;
        end
      end

      // Drive the address phase and the write data
      driving = (next < transfers.size()) && (idle == 0);
      ahb_hsel = driving;
      ahb_htrans = driving ? 2'b10 : 2'b00;
      if (driving) begin
        ahb_haddr = transfers[next].address;
        ahb_hwrite = transfers[next].write;
        ahb_hsize = transfers[next].size;
      end
      if (data >= 0 && transfers[data].write)
        ahb_hwdata = transfers[data].wdata;

      // Advance at the edge
      @(posedge hclk);
      if (data >= 0 && first_pending) begin
        transfers[data].first_data_clk = clk_cycle;
        first_pending = 1'b0;
      end
      if (ready_now) begin
        error_first = 1'b0;
        data = -1;
        if (driving) begin
          data = next;
          first_pending = 1'b1;
          next++;
          if (next < transfers.size())
            idle = transfers[next].idle_before;
        end else if (idle > 0) begin
          idle--;
        end
      end
      @(negedge hclk);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    transfers.delete();
    transfers.push_back(make(1'b1, address, data));
    run_transfers();
    check(transfers[0].error == expect_error,
          $sformatf("write of %08h to %03h: error %0d", data, address, transfers[0].error));
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    transfers.delete();
    transfers.push_back(make(1'b0, address, '0));
    run_transfers();
    data = transfers[0].rdata;
    check(transfers[0].error == expect_error,
          $sformatf("read of %03h: error %0d", address, transfers[0].error));
    if (!expect_error)
      check(transfers[0].waits == 1, $sformatf("read of %03h took %0d wait states", address, transfers[0].waits));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data);
    check(data === expected, $sformatf("read of %03h gave %08h, expected %08h", address, data, expected));
  endtask

  // Core copy as a register word, for comparing with the fabric side
  function automatic logic [39:0] core_copy();
    return {cfg_sigma2, cfg_layers, cfg_role, cfg_enable};
  endfunction

  function automatic logic [39:0] host_registers();
    return {u_dut.u_slave.sigma2, u_dut.u_slave.layers, u_dut.u_slave.role, u_dut.u_slave.enable};
  endfunction

  // Both ends of every handshake and of the reset exchange
  function automatic logic [15:0] handshake_bits();
    return {u_dut.u_host_reset.request, u_dut.u_host_reset.echo, u_dut.u_host.request, u_dut.u_host.turn,
            u_dut.u_host.ack, u_dut.u_host.armed, u_dut.u_host.dirty,
            u_dut.u_core_reset.request, u_dut.u_core_reset.echo, u_dut.u_core.ack, u_dut.u_core.next_slot,
            u_dut.u_core.request, u_dut.u_core.armed, u_dut.u_core.loaded};
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Let a new status copy arrive, whichever clock is slower
  task automatic settle_status();
    wait_hclk(20);
    wait_clk(40);
  endtask

  // Wait until the core copy matches the registers, and give the latency
  task automatic wait_core_match(input int limit, output int latency);
    latency = 0;
    while (core_copy() !== host_registers() || !cfg_loaded) begin
      @(posedge clk);
      #1;
      latency++;
      if (latency > limit)
        break;
    end
  endtask

  // Check a status read against the core's values in the last 32 fabric cycles
  int unsigned oldest_status = 0;

  task automatic check_status_age(input logic [11:0] address, input logic [31:0] value, input int unsigned at_core_cycle);
    bit found = 1'b0;
    int unsigned oldest = (at_core_cycle > status_age_clk) ? at_core_cycle - status_age_clk : 0;
    if (address == 12'h018 && at_core_cycle - value > oldest_status)
      oldest_status = at_core_cycle - value;
    for (int unsigned cycle = oldest; cycle <= at_core_cycle; cycle++) begin
      logic [31:0] expected;
      case (address)
        12'h010: expected = {23'd0, status_of(cycle)};
        12'h018: expected = cycle;
        12'h01c: expected = cycle >> 2;
        12'h024: expected = (cycle >> 6) % 18;
        default: expected = {26'd0, cycle[9:4]};
      endcase
      if (value == expected)
        found = 1'b1;
    end
    check(found, $sformatf("read of %03h gave %08h, older than 32 cycles at core cycle %0d", address, value, at_core_cycle));
  endtask

  task automatic check_error_age(input logic [31:0] value, input int unsigned at_clk);
    bit found = 1'b0;
    for (int unsigned cycle = at_clk - status_age_clk; cycle <= at_clk; cycle++)
      if (error_history.exists(cycle) && value == {28'd0, error_history[cycle]})
        found = 1'b1;
    check(found, $sformatf("ERROR read %08h matches no value of the last 32 cycles", value));
  endtask

  logic [11:0] bad_addresses [9] = '{12'h02c, 12'h028, 12'h03c, 12'h040, 12'h100, 12'hffc, 12'h002, 12'h005, 12'h00e};
  logic [31:0] bad_layers [6] = '{32'd0, 32'd17, 32'd31, 32'h20, 32'h110, 32'hffff_ffff};

  initial begin
    logic [31:0] data;
    int latency;
    int worst;
    int unsigned release_hclk;
    int unsigned release_clk;
    int slowest_fabric_reload = 0;
    int slowest_core_reload = 0;

    $display("power-up reset");
    void'($value$plusargs("reset_clk=%d", reset_clk));
    void'($value$plusargs("reset_hclk=%d", reset_hclk));
    if (reset_clk > 0 || reset_hclk > 0) begin
      // Release each reset after its own count of cycles from time zero
      $display("  rst_n held for %0d core cycles, hresetn for %0d fabric cycles", reset_clk, reset_hclk);
      fork
        begin
          wait_clk(reset_clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          wait_hclk(reset_hclk);
          @(negedge hclk);
          hresetn = 1'b1;
        end
      join
    end else begin
      wait_clk(3);
      wait_hclk(6);
      @(negedge hclk);
      hresetn = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
    end
    wait_hclk(1);
    check(!$isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}), "AHB outputs unknown after reset");
    check(!$isunknown({cfg_enable, cfg_role, cfg_layers, cfg_sigma2, cfg_loaded}), "core outputs unknown after reset");
    wait_core_match(200, latency);
    check(cfg_loaded, "core copies not loaded after reset");
    check(core_copy() == {32'h100, 5'd16, 2'd0, 1'b0}, "core copies not at reset values");
    $display("  copies loaded %0d cycles after the reset ended", latency);
    settle_status();
    check(!$isunknown(handshake_bits()), $sformatf("handshake bits %b after the power-up reset", handshake_bits()));
    check(!$isunknown({u_dut.u_host.status_word, u_dut.u_host.error_word}), "status copy unknown after the power-up reset");

    $display("reset values and ID");
    expect_read(12'h000, 32'h4550_4301);
    expect_read(12'h004, 32'h0000_0000);
    expect_read(12'h008, 32'h0000_0010);
    expect_read(12'h00c, 32'h0000_0100);
    expect_read(12'h014, 32'h0000_0000);

    $display("read-write registers and their core copies");
    write_word(12'h004, 32'h0000_0007);
    expect_read(12'h004, 32'h0000_0007);
    write_word(12'h004, 32'hffff_fffa);
    expect_read(12'h004, 32'h0000_0002);
    write_word(12'h008, 32'd5);
    expect_read(12'h008, 32'd5);
    write_word(12'h00c, 32'h1234_5678);
    expect_read(12'h00c, 32'h1234_5678);
    wait_core_match(20, latency);
    check(latency <= write_limit_clk, $sformatf("core copies %0d cycles late", latency));
    check(cfg_enable == 1'b0 && cfg_role == 2'd1 && cfg_layers == 5'd5 && cfg_sigma2 == 32'h1234_5678, "core copies wrong");

    $display("read-only registers ignore writes");
    write_word(12'h000, 32'h0);
    write_word(12'h010, 32'hffff_ffff);
    write_word(12'h018, 32'hffff_ffff);
    write_word(12'h01c, 32'hffff_ffff);
    write_word(12'h020, 32'hffff_ffff);
    expect_read(12'h000, 32'h4550_4301);

    $display("status copies are at most 32 fabric cycles old");
    for (int round = 0; round < 60; round++) begin
      logic [11:0] address;
      address = (round % 5 == 0) ? 12'h010 : (round % 5 == 1) ? 12'h018 : (round % 5 == 2) ? 12'h01c :
                (round % 5 == 3) ? 12'h020 : 12'h024;
      transfers.delete();
      transfers.push_back(make(1'b0, address, '0, 3'b010, $urandom_range(0, 5)));
      run_transfers();
      check(!transfers[0].error && transfers[0].waits == 1, "status read response");
      check_status_age(address, transfers[0].rdata, core_cycle);
    end

    $display("  oldest DONE copy read: %0d core cycles", oldest_status);

    $display("ERROR responses: sizes, addresses, LAYERS and SIGMA2 values");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        transfers.delete();
        transfers.push_back(make(1'b0, 12'h004, '0, 3'(size)));
        transfers.push_back(make(1'b1, 12'h004, 32'h1, 3'(size)));
        run_transfers();
        check(transfers[0].error && transfers[1].error, $sformatf("size %0d not refused", size));
        check(transfers[0].error_shape_ok && transfers[1].error_shape_ok, "ERROR response not two cycles");
        check(transfers[0].waits == 1 && transfers[1].waits == 1, "ERROR response length");
      end
    end
    expect_read(12'h004, 32'h0000_0002);
    foreach (bad_addresses[i]) begin
      logic [11:0] address;
      address = bad_addresses[i];
      transfers.delete();
      transfers.push_back(make(1'b0, address, '0));
      transfers.push_back(make(1'b1, address, 32'h0));
      run_transfers();
      check(transfers[0].error && transfers[1].error, $sformatf("address %03h not refused", address));
      check(transfers[0].error_shape_ok && transfers[1].error_shape_ok, "ERROR response not two cycles");
    end
    foreach (bad_layers[i]) begin
      logic [31:0] value;
      value = bad_layers[i];
      transfers.delete();
      transfers.push_back(make(1'b1, 12'h008, value));
      run_transfers();
      check(transfers[0].error, $sformatf("LAYERS %08h not refused", value));
      check(transfers[0].error_shape_ok, "ERROR response not two cycles");
      check(transfers[0].waits == 2, $sformatf("LAYERS refusal took %0d cycles before the last", transfers[0].waits));
    end
    expect_read(12'h008, 32'd5);
    write_word(12'h00c, 32'd0, 1'b1);
    expect_read(12'h00c, 32'h1234_5678);
    write_word(12'h008, 32'd16);
    write_word(12'h008, 32'd1);
    expect_read(12'h008, 32'd1);
    write_word(12'h00c, 32'd1);
    expect_read(12'h00c, 32'd1);

    $display("wait states: none on plain writes, one on reads and checked writes");
    transfers.delete();
    transfers.push_back(make(1'b1, 12'h004, 32'h3));
    transfers.push_back(make(1'b1, 12'h014, 32'h0));
    transfers.push_back(make(1'b1, 12'h008, 32'd9));
    transfers.push_back(make(1'b1, 12'h00c, 32'h55));
    transfers.push_back(make(1'b0, 12'h008, '0));
    transfers.push_back(make(1'b1, 12'h008, 32'd0));
    transfers.push_back(make(1'b0, 12'h008, '0));
    run_transfers();
    check(transfers[0].waits == 0 && transfers[1].waits == 0, "wait state on a plain write");
    check(transfers[2].waits == 1 && transfers[3].waits == 1, "checked write without one wait state");
    check(transfers[4].waits == 1 && transfers[4].rdata == 32'd9, "read after write");
    check(transfers[5].error && transfers[6].rdata == 32'd9, "refused write changed LAYERS");

    $display("idle and busy transfers are ignored");
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b01;
    ahb_haddr = 12'h044;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "BUSY transfer answered");
    ahb_htrans = 2'b00;
    @(negedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "IDLE transfer answered");
    ahb_hsel = 1'b0;

    $display("back-to-back writes reach the core within 16 cycles");
    for (int round = 0; round < 20; round++) begin
      int unsigned deadline [$];
      logic [4:0] values [$];
      transfers.delete();
      for (int n = 1; n <= 16; n++) begin
        transfers.push_back(make(1'b1, 12'h008, 32'(n), 3'b010, (round > 10) ? $urandom_range(0, 2) : 0));
        values.push_back(5'(n));
      end
      fork
        run_transfers();
        begin
          // The copy must reach each value no later than 16 cycles after
          // the value's data phase.
          for (int watch = 0; watch < 400; watch++) begin
            @(posedge clk);
            #1;
            foreach (transfers[n]) begin
              if (transfers[n].first_data_clk > 0 && clk_cycle > transfers[n].first_data_clk + write_limit_clk)
                if (cfg_layers < values[n]) begin
                  errors++;
                  $display("FAIL %0t LAYERS %0d not at the core 16 cycles after its write", $time, values[n]);
                  transfers[n].first_data_clk = 0;
                end
            end
          end
        end
      join
      check(cfg_layers == 5'd16, "last LAYERS write not at the core");
      write_word(12'h008, 32'd1);
      wait_clk(40);
    end

    $display("a write and an immediate core-side check");
    worst = 0;
    for (int round = 0; round < 40; round++) begin
      logic [31:0] value;
      value = $urandom | 32'h1;
      transfers.delete();
      transfers.push_back(make(1'b1, 12'h00c, value, 3'b010, $urandom_range(0, 3)));
      run_transfers();
      latency = int'(clk_cycle) - int'(transfers[0].first_data_clk);
      while (cfg_sigma2 != value && latency < 40) begin
        @(posedge clk);
        #1;
        latency++;
      end
      check(latency <= write_limit_clk, $sformatf("SIGMA2 reached the core %0d cycles after its data phase", latency));
      if (latency > worst)
        worst = latency;
    end
    $display("  longest write to core: %0d cycles", worst);

    $display("error bits: set, clear by writing one, set wins a race");
    @(negedge clk);
    error_set = 4'b0101;
    @(negedge clk);
    error_set = 4'b0000;
    settle_status();
    expect_read(12'h014, 32'h5);
    write_word(12'h014, 32'h1);
    settle_status();
    expect_read(12'h014, 32'h4);
    write_word(12'h014, 32'hffff_fffb);
    settle_status();
    expect_read(12'h014, 32'h4);
    begin
      bit raced = 1'b0;
      for (int round = 0; round < 20; round++) begin
        @(negedge clk);
        error_set = 4'b1000;
        @(negedge clk);
        error_set = 4'b0000;
        settle_status();
        expect_read(12'h014, 32'hc);
        fork
          write_word(12'h014, 32'h8);
          begin
            // Set the bit in the very core cycle that applies the clear
            while (!(u_dut.u_core.config_capture && u_dut.u_core.error_clear[3]))
              @(negedge clk);
            error_set = 4'b1000;
            @(negedge clk);
            error_set = 4'b0000;
            raced = 1'b1;
          end
        join
        settle_status();
        expect_read(12'h014, 32'hc);
      end
      check(raced, "race not produced");
    end
    write_word(12'h014, 32'hf);
    settle_status();
    expect_read(12'h014, 32'h0);

    $display("random traffic against the error bits");
    fork
      begin
        for (int cycle = 0; cycle < 3000; cycle++) begin
          @(negedge clk);
          error_set = ($urandom_range(0, 60) == 0) ? 4'($urandom) : 4'd0;
        end
        error_set = 4'd0;
      end
      begin
        for (int round = 0; round < 40; round++) begin
          transfers.delete();
          transfers.push_back(make(1'b1, 12'h014, 32'($urandom), 3'b010, $urandom_range(0, 3)));
          transfers.push_back(make(1'b0, 12'h014, '0, 3'b010, $urandom_range(0, 3)));
          run_transfers();
          check_error_age(transfers[1].rdata, clk_cycle);
        end
      end
    join

    $display("fabric reset alone in mid-traffic");
    for (int round = 0; round < 30; round++) begin
      write_word(12'h004, 32'h5);
      write_word(12'h008, 32'd1);
      @(negedge clk);
      error_set = 4'b0010;
      @(negedge clk);
      error_set = 4'b0000;
      wait_clk(40);
      fork
        begin
          transfers.delete();
          for (int n = 0; n < 12; n++)
            transfers.push_back(make(1'b1, (n % 2) ? 12'h008 : 12'h00c, 32'(n + 2)));
          run_transfers();
        end
      join_none
      wait_clk(40);
      wait_hclk($urandom_range(1, 12));
      #($urandom_range(0, 3000));
      @(negedge hclk);
      hresetn = 1'b0;
      stale_watch = 1'b1;
      disable fork;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      wait_hclk($urandom_range(1, 6));
      @(negedge hclk);
      check(ahb_hreadyout && !ahb_hresp, "slave not idle in reset");
      hresetn = 1'b1;
      release_hclk = hclk_cycle;
      // Access in the first cycle after the fabric reset
      if (round % 2 == 0) begin
        write_word(12'h004, 32'h3);
        expect_read(12'h004, 32'h3);
        wait_core_match(200, latency);
        check(core_copy() == {32'h100, 5'd16, 2'd1, 1'b1}, "core copies wrong after a fabric reset and a write");
      end else begin
        expect_read(12'h008, 32'd16);
        wait_core_match(200, latency);
        check(core_copy() == {32'h100, 5'd16, 2'd0, 1'b0}, "core copies not reset by a fabric reset");
        if (int'(hclk_cycle - release_hclk) > slowest_fabric_reload)
          slowest_fabric_reload = hclk_cycle - release_hclk;
      end
      check(cfg_loaded, "fabric reset dropped cfg_loaded");
      stale_watch = 1'b0;
      settle_status();
      expect_read(12'h014, 32'h0);
      check(u_dut.u_core.error == 4'd0, "fabric reset left error bits");
    end

    $display("  reset values at the core %0d fabric cycles after the fabric reset ended", slowest_fabric_reload);

    $display("core reset alone in mid-traffic");
    for (int round = 0; round < 12; round++) begin
      int pulse;
      pulse = (round % 3 == 0) ? 4 : $urandom_range(4, 60);
      write_word(12'h004, 32'h7);
      write_word(12'h008, 32'd3);
      @(negedge clk);
      error_set = 4'b0100;
      @(negedge clk);
      error_set = 4'b0000;
      settle_status();
      fork
        begin
          transfers.delete();
          for (int n = 0; n < 10; n++)
            transfers.push_back(make(1'b1, (n % 2) ? 12'h008 : 12'h00c, 32'(n + 4), 3'b010, $urandom_range(0, 2)));
          run_transfers();
        end
        begin
          wait_clk($urandom_range(1, 40));
          @(negedge clk);
          rst_n = 1'b0;
          wait_clk(2);
          #1;
          check(!cfg_loaded, "cfg_loaded high in core reset");
          check(core_copy() == {32'h100, 5'd16, 2'd0, 1'b0}, "core copies not at reset values in core reset");
          wait_clk(pulse - 2);
          @(negedge clk);
          rst_n = 1'b1;
          release_clk = clk_cycle;
          while (!cfg_loaded)
            @(posedge clk);
          if (int'(clk_cycle - release_clk) > slowest_core_reload)
            slowest_core_reload = clk_cycle - release_clk;
        end
      join
      // Access in the first fabric cycle after the core reset
      if (round % 2 == 0)
        write_word(12'h00c, 32'h777);
      wait_core_match(300, latency);
      check(cfg_loaded, $sformatf("copies not reloaded after a core reset of %0d cycles", pulse));
      check(core_copy() == host_registers(), "copies differ from the registers after a core reset");
      check(host_registers()[7:3] == 5'd13, "core reset changed the registers");
      settle_status();
      expect_read(12'h014, 32'h4);
      write_word(12'h014, 32'h4);
      wait_clk(write_limit_clk);
    end

    $display("  copies loaded at most %0d core cycles after the core reset ended", slowest_core_reload);

    $display("status reads while the core is held in reset");
    @(negedge clk);
    error_set = 4'b0011;
    @(negedge clk);
    error_set = 4'b0000;
    settle_status();
    expect_read(12'h014, 32'h3);
    @(negedge clk);
    rst_n = 1'b0;
    wait_hclk(40);
    write_word(12'h014, 32'h1);
    expect_read(12'h014, 32'h3);
    expect_read(12'h010, 32'h0);
    expect_read(12'h018, 32'h0);
    expect_read(12'h01c, 32'h0);
    write_word(12'h008, 32'd11);
    expect_read(12'h008, 32'd11);
    check(!cfg_loaded && cfg_layers == 5'd16, "core copies loaded during core reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_match(300, latency);
    check(cfg_loaded && cfg_layers == 5'd11, "write during core reset lost");
    settle_status();
    read_word(12'h010, data);
    check(data[0] == 1'b1, "STATUS does not show the core ready after its reset");
    expect_read(12'h014, 32'h2);
    write_word(12'h014, 32'h2);

    $display("error clear that meets a core reset");
    for (int round = 0; round < 16; round++) begin
      @(negedge clk);
      error_set = 4'b1000;
      @(negedge clk);
      error_set = 4'b0000;
      settle_status();
      fork
        write_word(12'h014, 32'h8);
        begin
          while (!u_dut.u_slave.write_error)
            @(negedge hclk);
          wait_clk(round % 5);
          @(negedge clk);
          rst_n = 1'b0;
          wait_clk(8);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      wait_core_match(300, latency);
      settle_status();
      expect_read(12'h014, 32'h0);
    end

    $display("NEXT_SUBBAND writes, refused values and a write during a core reset");
    begin
      int pulses;
      int unsigned written;
      check(realign_pulses == 0, $sformatf("%0d NEXT_SUBBAND pulses before any write", realign_pulses));
      for (int value = 0; value < 18; value += 5) begin
        pulses = realign_pulses;
        written = clk_cycle;
        write_word(12'h024, 32'(value));
        wait_clk(write_limit_clk);
        check(realign_pulses == pulses + 1 && realign_value == 5'(value),
              $sformatf("NEXT_SUBBAND write of %0d gave %0d pulses, value %0d", value, realign_pulses - pulses,
                        realign_value));
        check(realign_cycle - written <= write_limit_clk + 8, $sformatf("NEXT_SUBBAND write took %0d core cycles",
                                                                       realign_cycle - written));
      end
      pulses = realign_pulses;
      write_word(12'h024, 32'd18, 1'b1);
      write_word(12'h024, 32'd31, 1'b1);
      write_word(12'h024, 32'h25, 1'b1);
      wait_clk(write_limit_clk);
      check(realign_pulses == pulses, "a refused NEXT_SUBBAND write reached the core");
      check(cfg_layers == host_registers()[7:3], "a NEXT_SUBBAND write changed LAYERS");
      pulses = realign_pulses;
      @(negedge clk);
      rst_n = 1'b0;
      wait_hclk(10);
      write_word(12'h024, 32'd7);
      wait_hclk(10);
      check(realign_pulses == pulses, "NEXT_SUBBAND pulse during a core reset");
      @(negedge clk);
      rst_n = 1'b1;
      wait_core_match(300, latency);
      wait_clk(write_limit_clk);
      check(realign_pulses == pulses + 1 && realign_value == 5'd7,
            $sformatf("NEXT_SUBBAND write during a core reset gave %0d pulses, value %0d", realign_pulses - pulses,
                      realign_value));
      settle_status();
      read_word(12'h024, data);
      check_status_age(12'h024, data, core_cycle);
    end

    $display("core reset during a fabric reset, and the reverse");
    for (int round = 0; round < 12; round++) begin
      fork
        begin
          wait_hclk($urandom_range(0, 4));
          @(negedge hclk);
          hresetn = 1'b0;
          wait_hclk($urandom_range(1, 5));
          @(negedge hclk);
          hresetn = 1'b1;
        end
        begin
          wait_clk($urandom_range(0, 16));
          @(negedge clk);
          rst_n = 1'b0;
          wait_clk($urandom_range(4, 24));
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      write_word(12'h008, 32'(round + 1));
      wait_core_match(300, latency);
      check(cfg_loaded && core_copy() == host_registers(), "copies wrong after overlapping resets");
      check(cfg_layers == 5'(round + 1), "write after overlapping resets lost");
    end

    check(unknown_reads == 0, $sformatf("unknown handshake bits read in %0d cycles", unknown_reads));
    if (errors == 0)
      $display("PASS tb_registers");
    else
      $error("tb_registers: %0d errors", errors);
    $finish;
  end

endmodule
