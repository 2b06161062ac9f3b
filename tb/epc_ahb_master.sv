// AHB-Lite master and bus

`timescale 1ns/1ps

module epc_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int MAX_TRANSFERS = 8;
  localparam int MAX_PHASE_CYCLES = 16;
  localparam int REPORT_LIMIT = 20;

  localparam bit [1:0] IDLE = 2'd0;
  localparam bit [1:0] NONSEQ = 2'd2;

  // expected responses
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int NO_TRANSFER = 2;
  localparam int OTHER_SLAVE = 3;
  localparam int ANY_RESPONSE = 4;

  // transfers of one sequence
  bit [11:0]   transfer_addr [0:MAX_TRANSFERS-1];
  bit          transfer_write [0:MAX_TRANSFERS-1];
  bit [2:0]    transfer_size [0:MAX_TRANSFERS-1];
  bit [1:0]    transfer_trans [0:MAX_TRANSFERS-1];
  bit          transfer_sel [0:MAX_TRANSFERS-1];
  bit [31:0]   transfer_wdata [0:MAX_TRANSFERS-1];
  int          transfer_expect [0:MAX_TRANSFERS-1];
  int          transfer_other_waits [0:MAX_TRANSFERS-1];
  bit          transfer_check [0:MAX_TRANSFERS-1];
  bit [31:0]   transfer_check_value [0:MAX_TRANSFERS-1];
  bit [31:0]   transfer_check_mask [0:MAX_TRANSFERS-1];
  string       transfer_name [0:MAX_TRANSFERS-1];

  // results
  bit [31:0]   result_rdata [0:MAX_TRANSFERS-1];
  int          result_cycles [0:MAX_TRANSFERS-1];
  bit          log_ready [0:MAX_TRANSFERS-1][0:MAX_PHASE_CYCLES-1];
  bit          log_resp [0:MAX_TRANSFERS-1][0:MAX_PHASE_CYCLES-1];

  // bus state
  bit          data_phase_ours = 1'b0;
  bit          other_ready = 1'b1;
  bit          check_enable = 1'b0;
  bit [2:0]    burst_value = 3'd0;
  bit [3:0]    protection_value = 4'b0011;
  longint      transfers_done = 0;
  event        engine_step;
  int          errors = 0;
  string       first_error;

  assign hready = data_phase_ours ? hreadyout : other_ready;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = '0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  task automatic report(input string text);
    errors++;
    if (errors == 1)
      first_error = $sformatf("register port, %0t: %s", $time, text);
    if (errors <= REPORT_LIMIT)
      $display("FAIL register port, %0t: %s", $time, text);
  endtask

  // Check the unknown state of the slave outputs between transfers too.
  always @(negedge hclk) begin
    if (check_enable && hresetn && $isunknown({hreadyout, hresp}))
      report("hreadyout or hresp is unknown");
  end

  task automatic drive_address(input int index, input int count);
    if (index < count) begin
      hsel = transfer_sel[index];
      haddr = transfer_addr[index];
      htrans = transfer_trans[index];
      hwrite = transfer_write[index];
      hsize = transfer_size[index];
      hburst = burst_value;
      hprot = protection_value;
    end else begin
      hsel = 1'b0;
      haddr = '0;
      htrans = IDLE;
      hwrite = 1'b0;
      hsize = 3'd2;
    end
  endtask

  function automatic string describe(input int index);
    return $sformatf("%s of 0x%03h, size %0d", transfer_write[index] ? "write" : "read",
                     transfer_addr[index], transfer_size[index]);
  endfunction

  // An OKAY response is wait states with hresp low, then hreadyout high. An
  // ERROR response is wait states, then hresp high for two cycles, the first
  // with hreadyout low.
  task automatic check_response(input int index);
    int cycles;
    bit early_error;
    bit okay_shape;
    bit error_shape;
    bit [1:0] trans;
    cycles = result_cycles[index] < MAX_PHASE_CYCLES ? result_cycles[index] : MAX_PHASE_CYCLES;
    trans = transfer_trans[index];
    early_error = 1'b0;
    for (int c = 0; c + 2 < cycles; c++)
      early_error |= log_resp[index][c];
    okay_shape = !log_resp[index][cycles-1] && !early_error && (cycles < 2 || !log_resp[index][cycles-2]);
    error_shape = cycles >= 2 && !early_error && log_resp[index][cycles-1] && log_ready[index][cycles-1] &&
                  log_resp[index][cycles-2] && !log_ready[index][cycles-2];
    case (transfer_expect[index])
      OKAY: begin
        // A read has exactly one wait state, a write at most one.
        if (!okay_shape)
          report($sformatf("%s got ERROR, expected OKAY", describe(index)));
        else if (transfer_write[index] ? cycles > 2 : cycles != 2)
          report($sformatf("%s took %0d cycles", describe(index), cycles));
      end
      ERROR: begin
        if (!error_shape || cycles > 3)
          report($sformatf("%s did not get a two-cycle ERROR response (%0d cycles)", describe(index), cycles));
      end
      ANY_RESPONSE: begin
        if (!(okay_shape && cycles <= 2) && !(error_shape && cycles <= 3))
          report($sformatf("%s got neither an OKAY nor a two-cycle ERROR response", describe(index)));
      end
      NO_TRANSFER: begin
        if (!okay_shape || cycles != 1)
          report($sformatf("transfer type %0d at 0x%03h did not get a zero-wait OKAY", trans, transfer_addr[index]));
      end
      OTHER_SLAVE: ;
      default: ;
    endcase
  endtask

  // transfer engine state
  bit          request_pending = 1'b0;
  bit          request_done = 1'b0;
  bit          request_release_reset = 1'b0;
  int          request_count = 0;
  bit          engine_active = 1'b0;
  int          address_index = 0;
  int          data_index = 0;
  int          other_waits = 0;
  bit          ready_before = 1'b0;
  int          finished = 0;
  int          guard = 0;

  // Run transfers back to back, one engine step on every falling edge.
  // Drives change on the falling edge and the slave samples on the rising
  // edge, so a phase completes at the rising edge that follows a falling
  // edge with hready high.
  always @(negedge hclk) begin
    bit ready_now;

    // start a posted sequence, releasing hresetn with its first address phase
    if (!engine_active && request_pending) begin
      request_pending = 1'b0;
      engine_active = 1'b1;
      if (request_release_reset)
        hresetn = 1'b1;
      address_index = 0;
      data_index = -1;
      finished = 0;
      ready_before = 1'b0;
      guard = 0;
      for (int i = 0; i < request_count; i++)
        result_cycles[i] = 0;
      drive_address(0, request_count);
    end

    if (engine_active) begin
      if (ready_before) begin
        // the address phase on the bus moved to its data phase
        if (address_index < request_count) begin
          data_index = address_index;
          data_phase_ours = transfer_sel[data_index];
          other_waits = transfer_sel[data_index] ? 0 : transfer_other_waits[data_index];
          hwdata = transfer_wdata[data_index];
        end else begin
          data_index = -1;
          data_phase_ours = 1'b0;
          other_waits = 0;
        end
        address_index++;
        drive_address(address_index, request_count);
      end
      other_ready = (other_waits == 0);
      if (other_waits > 0)
        other_waits--;
      ready_now = data_phase_ours ? (hreadyout === 1'b1) : other_ready;

      if (data_index >= 0) begin
        if (result_cycles[data_index] < MAX_PHASE_CYCLES) begin
          log_ready[data_index][result_cycles[data_index]] = ready_now;
          log_resp[data_index][result_cycles[data_index]] = data_phase_ours && (hresp === 1'b1);
        end
        result_cycles[data_index]++;
        if (ready_now) begin
          result_rdata[data_index] = hrdata;
          if (data_phase_ours && !transfer_write[data_index] && transfer_expect[data_index] == OKAY &&
              $isunknown(hrdata))
            report($sformatf("%s returned unknown data", describe(data_index)));
          check_response(data_index);
          if (transfer_check[data_index] && (hrdata & transfer_check_mask[data_index]) !==
              (transfer_check_value[data_index] & transfer_check_mask[data_index]))
            report($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                             transfer_name[data_index], transfer_addr[data_index], hrdata, transfer_check_value[data_index],
                             transfer_check_mask[data_index]));
          transfers_done++;
          finished++;
        end else if (result_cycles[data_index] > MAX_PHASE_CYCLES) begin
          report($sformatf("%s stalled in its data phase", describe(data_index)));
          finished = request_count;
        end
      end else if (address_index >= request_count) begin
        finished = request_count;
      end
      ready_before = ready_now;

      guard++;
      if (guard > 4 * MAX_PHASE_CYCLES * (request_count + 1)) begin
        report("transfer sequence did not finish");
        finished = request_count;
      end

      // The last data phase ends at the coming edge with hready high, so
      // the bus can return to idle now.
      if (finished >= request_count) begin
        data_phase_ours = 1'b0;
        other_ready = 1'b1;
        drive_address(request_count, request_count);
        engine_active = 1'b0;
        request_done = 1'b1;
      end
    end
    -> engine_step;
  end

  // Post a sequence, which the engine starts on the next falling edge.
  task automatic submit(input int count, input bit release_reset = 1'b0);
    if (request_pending || engine_active)
      report("a sequence was posted while another ran");
    request_count = count;
    request_release_reset = release_reset;
    request_done = 1'b0;
    request_pending = 1'b1;
  endtask

  task automatic wait_done();
    while (!request_done)
      @(engine_step);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(engine_step);
  endtask

  task automatic run(input int count, input bit release_reset = 1'b0);
    submit(count, release_reset);
    wait_done();
  endtask

  task automatic set_transfer(input int index, input bit [11:0] addr, input bit write,
                              input bit [31:0] wdata, input int expect_response,
                              input bit [2:0] size = 3'd2, input bit [1:0] trans = NONSEQ,
                              input bit sel = 1'b1, input int wait_states = 0);
    transfer_addr[index] = addr;
    transfer_write[index] = write;
    transfer_wdata[index] = wdata;
    transfer_expect[index] = expect_response;
    transfer_size[index] = size;
    transfer_trans[index] = trans;
    transfer_sel[index] = sel;
    transfer_other_waits[index] = wait_states;
    transfer_check[index] = 1'b0;
  endtask

  // single transfers
  task automatic write(input bit [11:0] addr, input bit [31:0] data,
                       input int expect_response = OKAY, input bit [2:0] size = 3'd2);
    set_transfer(0, addr, 1'b1, data, expect_response, size);
    run(1);
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data,
                      input int expect_response = OKAY, input bit [2:0] size = 3'd2);
    set_transfer(0, addr, 1'b0, '0, expect_response, size);
    run(1);
    data = result_rdata[0];
  endtask

  task automatic read_check(input bit [11:0] addr, input bit [31:0] expected,
                            input bit [31:0] mask = 32'hffff_ffff, input string name = "");
    set_transfer(0, addr, 1'b0, '0, OKAY);
    transfer_check[0] = 1'b1;
    transfer_check_value[0] = expected;
    transfer_check_mask[0] = mask;
    transfer_name[0] = name;
    run(1);
  endtask

  task automatic release_reset();
    @(engine_step);
    hresetn = 1'b1;
  endtask

  // Assert hresetn and hold it. The release is left to a following
  // sequence posted with release_reset, so that a transfer can sit in the
  // first cycle after the reset.
  task automatic assert_reset(input int low_cycles);
    @(engine_step);
    hresetn = 1'b0;
    repeat (low_cycles)
      @(engine_step);
  endtask

endmodule
