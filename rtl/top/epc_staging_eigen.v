// Eigenvector staging

module epc_staging_eigen (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          clear,
  input          alloc,
  input  [4:0]   alloc_subband,
  input  [4:0]   alloc_layers,
  input  [5:0]   alloc_shift,
  output         can_alloc,
  output         ready_valid,
  output [4:0]   ready_subband,
  output [4:0]   ready_layers,
  output [5:0]   ready_shift,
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
  input          out_pop,
  output         spare_req,
  output         spare_enable,
  output         spare_write,
  output [2:0]   spare_addr,
  output [127:0] spare_wdata,
  input          spare_grant,
  input  [127:0] spare_rdata
);

  // Half the active width, L'/2
  function [3:0] half_width;
    input [4:0] layers;
    begin
      half_width = layers[4:1] + {3'd0, layers[0]};
    end
  endfunction

  // Last V beat index, L' * ceil(L'/4) - 1
  function [5:0] last_v;
    input [4:0] layers;
    begin
      case (half_width(layers))
        4'd1:    last_v = 6'd1;
        4'd2:    last_v = 6'd3;
        4'd3:    last_v = 6'd11;
        4'd4:    last_v = 6'd15;
        4'd5:    last_v = 6'd29;
        4'd6:    last_v = 6'd35;
        4'd7:    last_v = 6'd55;
        default: last_v = 6'd63;
      endcase
    end
  endfunction

  // Last D beat index, ceil(L'/4) - 1
  function [1:0] last_d;
    input [4:0] layers;
    begin
      case (half_width(layers))
        4'd1:    last_d = 2'd0;
        4'd2:    last_d = 2'd0;
        4'd3:    last_d = 2'd1;
        4'd4:    last_d = 2'd1;
        4'd5:    last_d = 2'd2;
        4'd6:    last_d = 2'd2;
        default: last_d = 2'd3;
      endcase
    end
  endfunction

  reg  [1:0]   entry_valid;
  reg  [1:0]   entry_ready;
  reg  [4:0]   entry_subband [0:1];
  reg  [4:0]   entry_layers [0:1];
  reg  [5:0]   entry_shift [0:1];
  reg          older;
  reg          write_active;
  reg          write_entry;
  reg  [5:0]   write_index;
  reg          write_half;
  reg          write_in_d;
  reg  [1:0]   write_d_index;
  reg  [5:0]   write_v_last;
  reg  [1:0]   write_d_last;
  reg          read_active;
  reg          read_entry;
  reg  [5:0]   read_index;
  reg          read_half;
  reg          read_in_d;
  reg  [1:0]   read_d_index;
  reg  [5:0]   read_v_last;
  reg  [1:0]   read_d_last;
  reg          low_pending;
  reg          push_pending;
  reg          push_from_spare;
  reg  [63:0]  low_hold;
  wire         low_clk;
  wire         entry_clk;
  wire         write_clk;
  wire         read_clk;
  wire [63:0]  bank_rdata;
  wire [1:0]   fifo_count;
  wire         queue_valid;
  wire [127:0] queue_data;
  wire         queue_ready;
  wire         queue_pop;

  // Serve the older entry first
  wire oldest = entry_ready[older] ? older : !older;
  wire free_entry = entry_valid[0] ? 1'b1 : 1'b0;

  assign can_alloc = !write_active && !(entry_valid[0] && entry_valid[1]);
  assign ready_valid = entry_ready[oldest];
  assign ready_subband = entry_subband[oldest];
  assign ready_layers = entry_layers[oldest];
  assign ready_shift = entry_shift[oldest];

  // Reserve room in the queue when a beat's first read goes out
  wire [2:0] reserved = {1'b0, fifo_count} + {2'b00, read_half} + {2'b00, push_pending};
  wire       room = (reserved < 3'd2);

  // Reads win the bank and the spare-word port
  wire read_bank = read_active && !read_in_d && (read_half || room);
  wire read_d = read_active && read_in_d && room;
  wire write_v = write_active && !write_in_d && !read_bank;
  wire write_d = write_active && write_in_d && !read_d;

  // Ask for the spare words before the beat is there, so that the ready
  // below depends on registers only and not on the link behind in_valid
  assign spare_req = read_d || (write_active && write_in_d);
  assign spare_enable = read_d || in_valid;
  assign spare_write = !read_d;
  assign spare_addr = read_d ? {read_entry, read_d_index} : {write_entry, write_d_index};
  assign spare_wdata = in_data;

  // A V beat leaves the receive FIFO with its second word
  assign in_ready = (write_v && write_half) || (write_d && spare_grant);

  wire write_bank = write_v && in_valid;
  wire write_spare = write_d && spare_grant && in_valid;
  wire write_done = write_spare && write_d_index == write_d_last;
  wire read_spare = read_d && spare_grant;
  wire read_done = read_spare && read_d_index == read_d_last;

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
      low_pending <= 1'b0;
      push_pending <= 1'b0;
      push_from_spare <= 1'b0;
    end else begin
      low_pending <= read_bank && !read_half && !stop;
      push_pending <= ((read_bank && read_half) || read_spare) && !stop;
      push_from_spare <= read_spare;

      // Allocate an entry for a message
      if (alloc) begin
        entry_valid[free_entry] <= 1'b1;
        older <= entry_valid[!free_entry] ? !free_entry : free_entry;
        write_active <= 1'b1;
      end

      // Mark the entry ready after its last D beat
      if (write_done) begin
        write_active <= 1'b0;
        entry_ready[write_entry] <= 1'b1;
      end

      // Read the oldest entry for a job, and free it after its last D beat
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
    entry_shift[free_entry] <= alloc_shift;
  end

  // Step through the words written, V beats as two words, then D beats
  epc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (alloc || write_bank || write_spare),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    if (alloc) begin
      write_entry <= free_entry;
      write_index <= 6'd0;
      write_half <= 1'b0;
      write_in_d <= 1'b0;
      write_d_index <= 2'd0;
      write_v_last <= last_v(alloc_layers);
      write_d_last <= last_d(alloc_layers);
    end else if (write_bank) begin
      write_half <= !write_half;
      if (write_half) begin
        write_index <= write_index + 6'd1;
        if (write_index == write_v_last)
          write_in_d <= 1'b1;
      end
    end else begin
      write_d_index <= write_d_index + 2'd1;
    end
  end

  // Step through the words read in the same order
  epc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_start || stop || read_bank || read_spare || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    if (!rst_n || stop) begin
      read_half <= 1'b0;
    end else if (read_start) begin
      read_entry <= oldest;
      read_index <= 6'd0;
      read_half <= 1'b0;
      read_in_d <= 1'b0;
      read_d_index <= 2'd0;
      read_v_last <= last_v(entry_layers[oldest]);
      read_d_last <= last_d(entry_layers[oldest]);
    end else if (read_bank) begin
      read_half <= !read_half;
      if (read_half) begin
        read_index <= read_index + 6'd1;
        if (read_index == read_v_last)
          read_in_d <= 1'b1;
      end
    end else begin
      read_d_index <= read_d_index + 2'd1;
    end
  end

  // Two 32-bit macros side by side make one 64-bit bank
  wire [7:0]  bank_addr = read_bank ? {read_entry, read_index, read_half} : {write_entry, write_index, write_half};
  wire [63:0] bank_wdata = write_half ? in_data[127:64] : in_data[63:0];
  wire        bank_ce = read_bank || write_bank;
  wire        bank_we = !read_bank;

  epc_sram_256x32 u_sram_low (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata[31:0]),
    .rdata (bank_rdata[31:0])
  );

  epc_sram_256x32 u_sram_high (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata[63:32]),
    .rdata (bank_rdata[63:32])
  );

  // Hold the low word of a V beat until its high word arrives
  epc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_pending),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always @(posedge low_clk)
    low_hold <= bank_rdata;

  // Pass beats of a job that goes straight from the receive FIFO through
  // the same queue, so that the sequencer always sees a registered stream
  assign direct_ready = !read_active && !push_pending && fifo_count != 2'd2;

  wire         direct_push = direct_valid && direct_ready;
  wire [127:0] read_beat = push_from_spare ? spare_rdata : {bank_rdata, low_hold};

  assign queue_pop = queue_valid && queue_ready;

  epc_strip_fifo #(
    .WIDTH (128)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear || stop),
    .push      (push_pending || direct_push),
    .push_data (push_pending ? read_beat : direct_data),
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
