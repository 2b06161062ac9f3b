// Sequencer model for the strip bench

// It keeps the job interface of the sequencer, reads every channel row once
// a job, and forms outputs from them that the bench can check: a forward
// job sends row sum + Gram sum + n, a tail job row sum ^ Gram sum ^ n, and
// every precoder beat is its row XOR the job's key.
module epc_sequencer #(
  parameter MAC_UNITS = 2
) (
  input                clk,
  input                rst_n,
  input                scan_en,
  input                job_valid,
  output logic         job_ready,
  input        [1:0]   job_kind,
  input        [4:0]   job_subband,
  input        [4:0]   job_layers,
  input        [31:0]  job_sigma2,
  input                job_upstream,
  input                job_send,
  input                job_abort,
  output logic         job_done,
  output logic [5:0]   job_shift,
  output logic         row_req,
  output logic [3:0]   row_antenna,
  output logic [1:0]   row_beat,
  input                row_valid,
  input        [127:0] row_data,
  input                gin_valid,
  input        [127:0] gin_data,
  output               gin_pop,
  output logic         gout_valid,
  output logic [127:0] gout_data,
  input                gout_ready,
  input                ein_valid,
  input        [127:0] ein_data,
  output               ein_pop,
  output logic         eout_valid,
  output logic [127:0] eout_data,
  input                eout_ready,
  output logic         pout_valid,
  output logic [127:0] pout_data,
  input                pout_ready,
  output       [4:0]   ring_width,
  output               busy,
  output               tile_bcast_valid,
  output       [3:0]   tile_bcast_op,
  output       [3:0]   tile_bcast_idx,
  output       [3:0]   tile_bcast_sel,
  output       [127:0] tile_bcast_data,
  input        [2047:0] tile_gather_data
);

  logic         want_gin = 1'b0;
  logic         want_ein = 1'b0;
  logic [127:0] rows [0:63];
  logic [127:0] row_sum;
  logic [127:0] link_sum;
  longint       request_cycle [0:63];
  longint       cycle = 0;
  int           rows_seen = 0;
  int           latency_errors = 0;
  bit           finished;
  logic [1:0]   kind;
  logic [4:0]   subband;
  logic [4:0]   layers;
  bit           upstream;
  bit           send;

  assign gin_pop = want_gin && gin_valid;
  assign ein_pop = want_ein && ein_valid;
  assign ring_width = 5'd16;
  assign busy = !job_ready;
  assign tile_bcast_valid = 1'b0;
  assign tile_bcast_op = 4'd0;
  assign tile_bcast_idx = 4'd0;
  assign tile_bcast_sel = 4'd0;
  assign tile_bcast_data = 128'd0;

  function automatic int gram_count(input int width);
    int half = (width + 1) / 2;
    return 2 * half * half;
  endfunction

  function automatic int eigen_count(input int width);
    int half = (width + 1) / 2;
    int groups = (half + 1) / 2;
    return (2 * half + 1) * groups;
  endfunction

  always @(posedge clk)
    cycle <= rst_n ? cycle + 1 : 0;

  // collect the rows and check their latency
  always @(posedge clk) begin
    if (row_valid) begin
      if (cycle != request_cycle[rows_seen] + 4) begin
        latency_errors++;
        $display("sequencer model: row %0d came after %0d cycles", rows_seen, cycle - request_cycle[rows_seen]);
      end
      rows[rows_seen] = row_data;
      rows_seen++;
    end
  end

  task automatic read_rows();
    rows_seen = 0;
    for (int i = 0; i < 64; i++) begin
      row_req <= 1'b1;
      row_antenna <= i / 4;
      row_beat <= i % 4;
      request_cycle[i] = cycle + 1;
      @(posedge clk);
    end
    row_req <= 1'b0;
    while (rows_seen < 64)
      @(posedge clk);
    row_sum = '0;
    for (int i = 0; i < 64; i++)
      row_sum = row_sum ^ rows[i];
  endtask

  always @(posedge clk)
    if (job_abort && !job_ready)
      disable job_body;

  initial begin
    job_ready = 1'b0;
    job_done = 1'b0;
    job_shift = 6'd0;
    row_req = 1'b0;
    gout_valid = 1'b0;
    eout_valid = 1'b0;
    pout_valid = 1'b0;
  end

  always begin
    @(posedge clk);
    if (rst_n !== 1'b1) begin
      job_ready <= 1'b0;
    end else if (job_ready !== 1'b1 || job_valid !== 1'b1) begin
      job_ready <= 1'b1;
    end else begin
      job_ready <= 1'b0;
      kind = job_kind;
      subband = job_subband;
      layers = job_layers;
      upstream = job_upstream;
      send = job_send;
      link_sum = '0;
      finished = 1'b0;
      begin : job_body

        // take the eigenvector message first, as the tiles would
        if (kind == 2) begin
          want_ein <= 1'b1;
          for (int n = 0; n < eigen_count(layers);) begin
            @(posedge clk);
            if (ein_pop) begin
              link_sum = link_sum ^ ein_data;
              n++;
            end
          end
          want_ein <= 1'b0;
        end
        read_rows();
        if (upstream) begin
          want_gin <= 1'b1;
          for (int n = 0; n < gram_count(layers);) begin
            @(posedge clk);
            if (gin_pop) begin
              link_sum = link_sum + gin_data;
              n++;
            end
          end
          want_gin <= 1'b0;
        end

        // send the Gram message of a forward job
        if (kind == 0) begin
          for (int n = 0; n < gram_count(layers); n++) begin
            gout_valid <= 1'b1;
            gout_data <= row_sum + link_sum + n;
            do @(posedge clk); while (!gout_ready);
          end
          gout_valid <= 1'b0;
        end

        // send the eigenvector message of a tail job
        if (kind == 1) begin
          repeat (200)
            @(posedge clk);
          job_shift <= subband + 1;
          if (send) begin
            for (int n = 0; n < eigen_count(layers); n++) begin
              eout_valid <= 1'b1;
              eout_data <= row_sum ^ link_sum ^ n;
              do @(posedge clk); while (!eout_ready);
            end
            eout_valid <= 1'b0;
          end
        end

        // send the precoder rows of a tail or return job
        if (kind != 0) begin
          for (int n = 0; n < 64; n++) begin
            pout_valid <= 1'b1;
            pout_data <= (kind == 2) ? (rows[n] ^ link_sum) : (rows[n] ^ row_sum ^ link_sum);
            do @(posedge clk); while (!pout_ready);
          end
          pout_valid <= 1'b0;
        end
        job_done <= 1'b1;
        finished = 1'b1;
        @(posedge clk);
        job_done <= 1'b0;
        job_ready <= 1'b1;
      end

      // return to idle after an abort
      if (!finished) begin
        row_req <= 1'b0;
        gout_valid <= 1'b0;
        eout_valid <= 1'b0;
        pout_valid <= 1'b0;
        want_gin <= 1'b0;
        want_ein <= 1'b0;
        repeat (3)
          @(posedge clk);
        job_ready <= 1'b1;
      end
    end
  end

endmodule
