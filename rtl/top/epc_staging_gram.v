// Gram staging

module epc_staging_gram (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          clear,
  input          alloc,
  input  [4:0]   alloc_subband,
  input  [4:0]   alloc_layers,
  output         can_alloc,
  output         ready_valid,
  output [4:0]   ready_subband,
  output [4:0]   ready_layers,
  input          abort_valid,
  input  [4:0]   abort_subband,
  input          in_valid,
  input  [127:0] in_data,
  output         in_ready,
  input          direct_valid,
  input  [127:0] direct_data,
  output         direct_ready,
  input          read_start,
  input          stop,
  output         out_valid,
  output [127:0] out_data,
  input          out_pop
);

  // Last data beat index of a Gram message, L'^2/2 - 1
  function [6:0] last_beat;
    input [4:0] layers;
    reg   [3:0] half_width;
    begin
      half_width = layers[4:1] + {3'd0, layers[0]};
      case (half_width)
        4'd1:    last_beat = 7'd1;
        4'd2:    last_beat = 7'd7;
        4'd3:    last_beat = 7'd17;
        4'd4:    last_beat = 7'd31;
        4'd5:    last_beat = 7'd49;
        4'd6:    last_beat = 7'd71;
        4'd7:    last_beat = 7'd97;
        default: last_beat = 7'd127;
      endcase
    end
  endfunction

  reg  [1:0]   entry_valid;
  reg  [1:0]   entry_ready;
  reg  [4:0]   entry_subband [0:1];
  reg  [4:0]   entry_layers [0:1];
  reg          older;
  reg          write_active;
  reg          write_entry;
  reg  [6:0]   write_index;
  reg  [6:0]   write_last;
  reg          read_active;
  reg          read_entry;
  reg  [6:0]   read_index;
  reg  [6:0]   read_last;
  reg          read_pending;
  wire [127:0] bank_rdata;
  wire [1:0]   fifo_count;
  wire         queue_valid;
  wire [127:0] queue_data;
  wire         queue_ready;
  wire         queue_pop;
  wire         entry_clk;
  wire         write_clk;
  wire         read_clk;

  // Serve the older entry first
  wire oldest = entry_ready[older] ? older : !older;
  wire free_entry = entry_valid[0] ? 1'b1 : 1'b0;

  assign can_alloc = !write_active && !(entry_valid[0] && entry_valid[1]);
  assign ready_valid = entry_ready[oldest];
  assign ready_subband = entry_subband[oldest];
  assign ready_layers = entry_layers[oldest];

  // Give the bank to reads first, keeping three beats at most ahead. The
  // count leaves out this cycle's pop, which comes from the centre too late
  // for the bank and for in_ready, so the queue needs a third entry to read
  // a beat every cycle.
  wire [2:0] queued = {1'b0, fifo_count} + {2'b00, read_pending};
  wire       read_issue = read_active && (queued < 3'd3);
  wire       write_issue = write_active && in_valid && !read_issue;
  wire       write_done = write_issue && write_index == write_last;
  wire       read_done = read_issue && read_index == read_last;

  assign in_ready = write_active && !read_issue;

  // Drop what belongs to an aborted subband
  wire write_hit = write_active && abort_valid && entry_subband[write_entry] == abort_subband;
  wire hit0 = abort_valid && entry_ready[0] && entry_subband[0] == abort_subband;
  wire hit1 = abort_valid && entry_ready[1] && entry_subband[1] == abort_subband;

  // Keep the flags of the two entries
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= 2'b00;
      entry_ready <= 2'b00;
      older <= 1'b0;
      write_active <= 1'b0;
      read_active <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue && !stop;

      // Allocate an entry for a message
      if (alloc) begin
        entry_valid[free_entry] <= 1'b1;
        older <= entry_valid[!free_entry] ? !free_entry : free_entry;
        write_active <= 1'b1;
      end

      // Mark the entry ready after its last beat
      if (write_done) begin
        write_active <= 1'b0;
        entry_ready[write_entry] <= 1'b1;
      end

      // Read the oldest entry for a job, and free it after its last beat
      if (stop)
        read_active <= 1'b0;
      else if (read_start)
        read_active <= 1'b1;
      else if (read_done) begin
        read_active <= 1'b0;
        entry_valid[read_entry] <= 1'b0;
        entry_ready[read_entry] <= 1'b0;
      end

      if (write_hit) begin
        write_active <= 1'b0;
        entry_valid[write_entry] <= 1'b0;
        entry_ready[write_entry] <= 1'b0;
      end
      if (hit0) begin
        entry_valid[0] <= 1'b0;
        entry_ready[0] <= 1'b0;
      end
      if (hit1) begin
        entry_valid[1] <= 1'b0;
        entry_ready[1] <= 1'b0;
      end
    end
  end

  // Keep the header of each entry
  epc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry_subband[free_entry] <= alloc_subband;
    entry_layers[free_entry] <= alloc_layers;
  end

  // Count the beats written
  epc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (alloc || write_issue),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    if (alloc) begin
      write_entry <= free_entry;
      write_index <= 7'd0;
      write_last <= last_beat(alloc_layers);
    end else begin
      write_index <= write_index + 7'd1;
    end
  end

  // Count the beats read
  epc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_start || read_issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    if (read_start) begin
      read_entry <= oldest;
      read_index <= 7'd0;
      read_last <= last_beat(entry_layers[oldest]);
    end else begin
      read_index <= read_index + 7'd1;
    end
  end

  // Two 64-bit macros side by side make one 128-bit bank
  wire [7:0] bank_addr = read_issue ? {read_entry, read_index} : {write_entry, write_index};
  wire       bank_ce = read_issue || write_issue;
  wire       bank_we = !read_issue;

  epc_sram_256x64 u_sram_low (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (in_data[63:0]),
    .rdata (bank_rdata[63:0])
  );

  epc_sram_256x64 u_sram_high (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (in_data[127:64]),
    .rdata (bank_rdata[127:64])
  );

  // Pass beats of a job that goes straight from the receive FIFO through
  // the same queue, so that the sequencer always sees a registered stream
  assign direct_ready = !read_active && !read_pending && fifo_count != 2'd2;

  wire direct_push = direct_valid && direct_ready;

  assign queue_pop = queue_valid && queue_ready;

  epc_strip_fifo #(
    .WIDTH (128),
    .DEPTH (3)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear || stop),
    .push      (read_pending || direct_push),
    .push_data (read_pending ? bank_rdata : direct_data),
    .pop       (queue_pop),
    .out_valid (queue_valid),
    .out_data  (queue_data),
    .count     (fifo_count)
  );

  // Hand the beats on through a skid buffer, which placement puts at the
  // centre. The queue then stays beside its bank, and the sequencer's pop,
  // which follows out_valid in the same cycle, never reaches back here.
  epc_strip_skid u_out_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear || stop),
    .in_valid  (queue_valid),
    .in_data   (queue_data),
    .in_ready  (queue_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_pop)
  );

endmodule
