// Sequencer unit testbench

module tb_sequencer;

  parameter int MAC_UNITS = 2;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic          rst_n;
  logic          job_valid;
  wire           job_ready;
  logic [1:0]    job_kind;
  logic [4:0]    job_layers;
  logic [31:0]   job_sigma2;
  logic          job_upstream;
  logic          job_send;
  logic          job_abort;
  wire           job_done;
  wire  [5:0]    job_shift;
  wire           row_req;
  wire  [3:0]    row_antenna;
  wire  [1:0]    row_beat;
  logic          row_valid;
  logic [127:0]  row_data;
  logic          gin_valid;
  logic [127:0]  gin_data;
  wire           gin_pop;
  wire           gout_valid;
  wire  [127:0]  gout_data;
  logic          gout_ready;
  logic          ein_valid;
  logic [127:0]  ein_data;
  wire           ein_pop;
  wire           eout_valid;
  wire  [127:0]  eout_data;
  logic          eout_ready;
  wire           pout_valid;
  wire  [127:0]  pout_data;
  logic          pout_ready;
  wire  [4:0]    ring_width;
  wire           busy;
  wire           bcast_valid;
  wire  [3:0]    bcast_op;
  wire  [3:0]    bcast_idx;
  wire  [3:0]    bcast_sel;
  wire  [127:0]  bcast_data;
  wire  [2047:0] gather_data;
  int            model_errors;

  epc_sequencer #(
    .MAC_UNITS(MAC_UNITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_kind(job_kind),
    .job_subband(5'd0),
    .job_layers(job_layers),
    .job_sigma2(job_sigma2),
    .job_upstream(job_upstream),
    .job_send(job_send),
    .job_abort(job_abort),
    .job_done(job_done),
    .job_shift(job_shift),
    .row_req(row_req),
    .row_antenna(row_antenna),
    .row_beat(row_beat),
    .row_valid(row_valid),
    .row_data(row_data),
    .gin_valid(gin_valid),
    .gin_data(gin_data),
    .gin_pop(gin_pop),
    .gout_valid(gout_valid),
    .gout_data(gout_data),
    .gout_ready(gout_ready),
    .ein_valid(ein_valid),
    .ein_data(ein_data),
    .ein_pop(ein_pop),
    .eout_valid(eout_valid),
    .eout_data(eout_data),
    .eout_ready(eout_ready),
    .pout_valid(pout_valid),
    .pout_data(pout_data),
    .pout_ready(pout_ready),
    .ring_width(ring_width),
    .busy(busy),
    .tile_bcast_valid(bcast_valid),
    .tile_bcast_op(bcast_op),
    .tile_bcast_idx(bcast_idx),
    .tile_bcast_sel(bcast_sel),
    .tile_bcast_data(bcast_data),
    .tile_gather_data(gather_data)
  );

  seq_tiles #(
    .MAC_UNITS(MAC_UNITS)
  ) tiles (
    .clk(clk),
    .rst_n(rst_n),
    .ring_width(ring_width),
    .bcast_valid(bcast_valid),
    .bcast_op(bcast_op),
    .bcast_idx(bcast_idx),
    .bcast_sel(bcast_sel),
    .bcast_data(bcast_data),
    .gather_data(gather_data),
    .errors(model_errors)
  );

  // stream contents of the running job
  logic [127:0] chan [64];
  logic [127:0] gin_beats [$];
  logic [127:0] ein_beats [$];
  logic [127:0] gout_expect [$];
  logic [127:0] eout_expect [$];
  logic [127:0] pout_expect [$];
  int           stall;
  int           errors;
  int           shift_expect;
  bit           check_shift;
  bit           shift_seen;

  // Channel-row buffer, four cycles and lanes of layer L and above zero
  logic [3:0]  row_pipe_valid;
  logic [5:0]  row_pipe_word [4];

  function automatic logic [127:0] lanes(logic [127:0] beat, int beat_index, int layers);
    for (int n = 0; n < 4; n++) begin
      if (4 * beat_index + n >= layers)
        beat[32 * n +: 32] = 32'd0;
    end
    return beat;
  endfunction

  always @(posedge clk) begin
    row_pipe_valid <= {row_pipe_valid[2:0], row_req};
    row_pipe_word[0] <= {row_antenna, row_beat};
    row_pipe_word[1] <= row_pipe_word[0];
    row_pipe_word[2] <= row_pipe_word[1];
    row_pipe_word[3] <= row_pipe_word[2];
  end

  assign row_valid = row_pipe_valid[3];
  assign row_data = row_valid ? lanes(chan[row_pipe_word[3]], int'(row_pipe_word[3][1:0]), int'(job_layers)) : 128'hx;

  // Offer and take beats with random gaps, every input changing as a
  // register would

  always @(posedge clk) begin
    if (gin_pop) begin
      if (!gin_valid)
        fail("gin_pop without gin_valid");
      void'(gin_beats.pop_front());
    end
    if (ein_pop) begin
      if (!ein_valid)
        fail("ein_pop without ein_valid");
      void'(ein_beats.pop_front());
    end
    if (gout_valid && gout_ready)
      take("gout", gout_expect, gout_data);
    if (eout_valid && eout_ready) begin
      take("eout", eout_expect, eout_data);
      if (check_shift && !shift_seen && int'(job_shift) != shift_expect)
        fail($sformatf("job_shift %0d, expected %0d", job_shift, shift_expect));
      shift_seen = 1;
    end
    if (pout_valid && pout_ready)
      take("pout", pout_expect, pout_data);

    gin_valid <= (gin_beats.size() > 0) && ($urandom_range(99) >= stall);
    ein_valid <= (ein_beats.size() > 0) && ($urandom_range(99) >= stall);
    gin_data <= (gin_beats.size() > 0) ? gin_beats[0] : 128'hx;
    ein_data <= (ein_beats.size() > 0) ? ein_beats[0] : 128'hx;
    gout_ready <= ($urandom_range(99) >= stall);
    eout_ready <= ($urandom_range(99) >= stall);
    pout_ready <= ($urandom_range(99) >= stall);
  end

  // Trace the CORDIC and divider with +trace
  bit trace;
  initial trace = $test$plusargs("trace");

  logic [4:0] last_state;

  always @(posedge clk) begin
    last_state <= dut.state;
    if (trace && dut.state != last_state)
      $display("%0t state %0d", $time, dut.state);
    if (trace && dut.u_divider.in_valid)
      $display("%0t divider in layer %0d zero %0d lambda %0d shift %0d", $time, dut.u_divider.in_layer, dut.u_divider.in_zero, $signed(dut.u_divider.in_lambda), $signed(dut.u_divider.in_shift));
    if (trace && dut.u_divider.out_valid)
      $display("%0t divider out layer %0d d %0d", $time, dut.u_divider.out_layer, dut.u_divider.out_d);
    if (trace && dut.u_cordic.in_valid)
      $display("%0t cordic in pair %0d b %0d %0d a %0d e %0d", $time, dut.u_cordic.in_pair, $signed(dut.u_cordic.in_offdiag[31:0]), $signed(dut.u_cordic.in_offdiag[63:32]), $signed(dut.u_cordic.in_diag_p), $signed(dut.u_cordic.in_diag_q));
    if (trace && dut.u_cordic.out_valid)
      $display("%0t cordic out pair %0d c %0d s %0d %0d", $time, dut.u_cordic.out_pair, $signed(dut.u_cordic.out_c), $signed(dut.u_cordic.out_s[19:0]), $signed(dut.u_cordic.out_s[39:20]));
  end

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  task automatic take(string name, ref logic [127:0] expect_q [$], input logic [127:0] beat);
    if (expect_q.size() == 0) begin
      fail($sformatf("%s beat beyond the expected stream: %032h", name, beat));
    end else begin
      if (beat !== expect_q[0])
        fail($sformatf("%s beat %032h, expected %032h", name, beat, expect_q[0]));
      void'(expect_q.pop_front());
    end
  endtask

  task automatic load(string path, ref logic [127:0] beats [$]);
    int file;
    logic [127:0] beat;
    beats.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(file, "%h", beat) == 1)
      beats.push_back(beat);
    $fclose(file);
  endtask

  // Start a job and wait for its end; returns the cycles it took
  task automatic run_job(input int kind, input bit upstream, input bit send, output int cycles);
    int start;
    @(negedge clk);
    while (!job_ready)
      @(negedge clk);
    job_kind = kind[1:0];
    job_upstream = upstream;
    job_send = send;
    job_valid = 1'b1;
    @(negedge clk);
    job_valid = 1'b0;
    start = $time / 10;
    while (!job_done) begin
      @(negedge clk);
      if ($time / 10 - start > 40000) begin
        fail("job does not end");
        break;
      end
    end
    cycles = $time / 10 - start;
  endtask

  // Abort a job after a number of cycles and check the return to idle
  task automatic abort_job(input int kind, input bit upstream, input bit send, input int after);
    int waited;
    @(negedge clk);
    while (!job_ready)
      @(negedge clk);
    job_kind = kind[1:0];
    job_upstream = upstream;
    job_send = send;
    job_valid = 1'b1;
    @(negedge clk);
    job_valid = 1'b0;
    repeat (after) begin
      @(negedge clk);
      if (job_done)
        fail("job ended before its abort");
    end
    job_abort = 1'b1;
    @(negedge clk);
    job_abort = 1'b0;
    waited = 0;
    while (!job_ready) begin
      @(negedge clk);
      waited++;
      if (job_done)
        fail("job_done after an abort");
    end
    if (waited > 16)
      fail($sformatf("idle %0d cycles after the abort", waited));
    $display("abort after %0d cycles: idle after %0d", after, waited);
  endtask

  task automatic expect_end(string label, int cycles);
    if (gout_expect.size() != 0 || eout_expect.size() != 0 || pout_expect.size() != 0)
      fail($sformatf("%s: %0d gout, %0d eout, %0d pout beats missing", label,
        gout_expect.size(), eout_expect.size(), pout_expect.size()));
    if (gin_beats.size() != 0 || ein_beats.size() != 0)
      fail($sformatf("%s: %0d gin and %0d ein beats left", label, gin_beats.size(), ein_beats.size()));
    $display("%s: %0d cycles", label, cycles);
  endtask

  task automatic run_case(string folder, string role);
    logic [127:0] beats [$];
    int file, layers, sigma2, shift, cycles;
    file = $fopen({folder, "/params.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", folder, "/params.txt"});
      return;
    end
    void'($fscanf(file, "%d %h %d", layers, sigma2, shift));
    $fclose(file);
    load({folder, "/chan.hex"}, beats);
    foreach (beats[i])
      chan[i] = beats[i];
    @(negedge clk);
    job_layers = layers[4:0];
    job_sigma2 = sigma2;
    shift_expect = shift;
    check_shift = 0;
    shift_seen = 0;

    case (role)
      "head", "middle": begin
        if (role == "middle")
          load({folder, "/up_rx.hex"}, gin_beats);
        load({folder, "/dn_tx.hex"}, gout_expect);
        run_job(0, role == "middle", 1'b1, cycles);
        expect_end({folder, " forward"}, cycles);
        load({folder, "/dn_rx.hex"}, ein_beats);
        load({folder, "/prec.hex"}, pout_expect);
        run_job(2, 1'b0, 1'b0, cycles);
        expect_end({folder, " return"}, cycles);
      end
      "tail": begin
        load({folder, "/up_rx.hex"}, gin_beats);
        load({folder, "/up_tx.hex"}, eout_expect);
        load({folder, "/prec.hex"}, pout_expect);
        check_shift = 1;
        run_job(1, 1'b1, 1'b1, cycles);
        expect_end({folder, " tail"}, cycles);
      end
      default: begin
        load({folder, "/prec.hex"}, pout_expect);
        run_job(1, 1'b0, 1'b0, cycles);
        expect_end({folder, " single"}, cycles);
      end
    endcase
  endtask

  // Split a stream of link beats into message bodies, headers dropped
  task automatic split(ref logic [127:0] beats [$], input int subband, ref logic [127:0] body [$], output int shift);
    int index, count, n, length;
    index = 0;
    count = 0;
    body.delete();
    shift = 0;
    while (index < beats.size()) begin
      n = beats[index][13:9] + beats[index][9];
      case (beats[index][3:0])
        4'd1: length = 1 + n * n / 2;
        4'd2: length = 1 + (n + 1) * ((n + 3) / 4);
        default: length = 1;
      endcase
      if (count == subband) begin
        shift = beats[index][19:14];
        for (int i = index + 1; i < index + length; i++)
          body.push_back(beats[i]);
      end
      index += length;
      count++;
    end
  endtask

  // Run a case folder of the project's vectors, subband by subband
  task automatic run_project(string folder);
    logic [127:0] setup [$];
    logic [127:0] chan_all [$];
    logic [127:0] up_rx [$];
    logic [127:0] dn_rx [$];
    logic [127:0] dn_tx [$];
    logic [127:0] up_tx [$];
    logic [127:0] prec [$];
    int role, layers, subbands, cycles, shift;
    load({folder, "/setup.hex"}, setup);
    role = setup[0];
    layers = setup[1];
    subbands = setup[3];
    load({folder, "/chan.hex"}, chan_all);
    load({folder, "/up_rx.hex"}, up_rx);
    load({folder, "/dn_rx.hex"}, dn_rx);
    load({folder, "/dn_tx.hex"}, dn_tx);
    load({folder, "/up_tx.hex"}, up_tx);
    load({folder, "/prec.hex"}, prec);
    if (setup[4] == 0) chan_all.delete();
    if (setup[5] == 0) up_rx.delete();
    if (setup[6] == 0) dn_rx.delete();
    if (setup[7] == 0) dn_tx.delete();
    if (setup[8] == 0) up_tx.delete();
    @(negedge clk);
    job_layers = layers[4:0];
    job_sigma2 = setup[2];
    for (int sub = 0; sub < subbands; sub++) begin
      for (int i = 0; i < 64; i++)
        chan[i] = chan_all[64 * sub + i];
      check_shift = 0;
      shift_seen = 0;
      pout_expect.delete();
      for (int i = 0; i < 64; i++)
        pout_expect.push_back(prec[64 * sub + i]);
      case (role)
        0, 1: begin
          if (role == 0)
            split(up_rx, sub, gin_beats, shift);
          split(dn_tx, sub, gout_expect, shift);
          begin
            logic [127:0] keep [$];
            keep = pout_expect;
            pout_expect.delete();
            run_job(0, role == 0, 1'b1, cycles);
            expect_end($sformatf("%s subband %0d forward", folder, sub), cycles);
            pout_expect = keep;
          end
          split(dn_rx, sub, ein_beats, shift);
          run_job(2, 1'b0, 1'b0, cycles);
          expect_end($sformatf("%s subband %0d return", folder, sub), cycles);
        end
        2: begin
          split(up_rx, sub, gin_beats, shift);
          split(up_tx, sub, eout_expect, shift);
          shift_expect = shift;
          check_shift = 1;
          run_job(1, 1'b1, 1'b1, cycles);
          expect_end($sformatf("%s subband %0d tail", folder, sub), cycles);
        end
        default: begin
          run_job(1, 1'b0, 1'b0, cycles);
          expect_end($sformatf("%s subband %0d single", folder, sub), cycles);
        end
      endcase
    end
  endtask

  initial begin
    string cases_file, folder, role;
    int file, seed, aborts;
    gin_valid = 1'b0;
    ein_valid = 1'b0;
    if (!$value$plusargs("cases=%s", cases_file))
      cases_file = "cases.txt";
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    errors = 0;
    aborts = 0;
    rst_n = 1'b0;
    job_valid = 1'b0;
    job_abort = 1'b0;
    job_kind = 2'd0;
    job_layers = 5'd16;
    job_sigma2 = 32'd256;
    job_upstream = 1'b0;
    job_send = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (!job_ready || busy || bcast_valid || gout_valid || eout_valid || pout_valid || row_req || job_done)
      fail("outputs not idle after reset");

    file = $fopen(cases_file, "r");
    if (file == 0) begin
      fail({"cannot open ", cases_file});
    end else begin
      while ($fscanf(file, "%s %s", folder, role) == 2) begin
        $display("case %s %s", folder, role);
        if (role == "project") begin
          run_project(folder);
          continue;
        end

        // abort a tail job once in each of its phases, then run it whole
        if (role == "single" && aborts == 0) begin
          abort_job(1, 1'b0, 1'b0, 3);
          abort_job(1, 1'b0, 1'b0, 150);
          abort_job(1, 1'b0, 1'b0, 300);
          abort_job(1, 1'b0, 1'b0, 1200);
          aborts++;
        end
        run_case(folder, role);
      end
      $fclose(file);
    end

    errors += model_errors;
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0)
      $display("FAIL: %0d errors", errors);
    else
      $display("PASS");
    $finish;
  end

endmodule
