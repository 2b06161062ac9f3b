// Channel row buffer

module epc_chan_buffer (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          core_ready,
  input          beat_valid,
  input  [127:0] beat_data,
  input          ready_now,
  output         ready_next,
  input  [17:0]  slot_free,
  output         arrive_valid,
  output [4:0]   arrive_slot,
  output         complete_valid,
  output [4:0]   complete_slot,
  output [4:0]   next_start,
  input          realign,
  input  [4:0]   realign_slot,
  input  [4:0]   read_slot,
  input  [15:0]  read_lanes,
  input          row_req,
  input  [3:0]   row_antenna,
  input  [1:0]   row_beat,
  output         row_valid,
  output [127:0] row_data,
  input          spare_req,
  input          spare_enable,
  input          spare_write,
  input  [2:0]   spare_addr,
  input  [127:0] spare_wdata,
  output         spare_grant,
  output [127:0] spare_rdata
);

  // Step a slot number modulo 18
  function [4:0] next_slot;
    input [4:0] slot;
    begin
      next_slot = (slot == 5'd17) ? 5'd0 : slot + 5'd1;
    end
  endfunction

  reg  [4:0]   fill_slot_q;
  reg  [5:0]   fill_count_q;
  reg          realign_q;
  reg  [4:0]   realign_slot_q;
  reg          read1_valid;
  reg  [2:0]   read1_bank;
  reg  [7:0]   read1_addr;
  reg  [3:0]   read1_lanes;
  reg          read2_valid;
  reg  [2:0]   read2_bank;
  reg  [3:0]   read2_lanes;
  reg          read3_valid;
  reg          read3_east;
  reg  [3:0]   read3_lanes;
  reg          row_valid_q;
  reg  [127:0] row_data_q;
  wire         row_clk;
  wire [639:0] bank_rdata;
  wire         skid_valid;
  wire [138:0] skid_data;
  wire [1:0]   skid_count;

  // Number the subbands. A NEXT_SUBBAND write waits for the next subband
  // boundary and then gives its number to the subband that starts there.
  wire       realign_valid = realign || realign_q;
  wire [4:0] realign_value = realign ? realign_slot : realign_slot_q;
  wire       fill_wrap = (fill_count_q == 6'd63);
  wire       fill_start = (fill_count_q == 6'd0);
  wire [4:0] fill_slot_now = (fill_start && realign_valid) ? realign_value : fill_slot_q;
  wire [4:0] fill_slot_next = realign_valid ? realign_value : next_slot(fill_slot_q);
  wire       realign_used = realign_valid && beat_valid && (fill_start || fill_wrap);

  always @(posedge clk) begin
    if (!rst_n)
      realign_q <= 1'b0;
    else
      realign_q <= realign_valid && !realign_used;
  end

  always @(posedge clk) begin
    if (realign)
      realign_slot_q <= realign_slot;
  end

  // Every beat carries its slot and its place in the subband to the write
  // port, so that a renumbered subband is written where it was counted
  wire [138:0] beat_word = {fill_slot_now, fill_count_q, beat_data};

  // Reads win, then the spare-word port, then the row writes
  wire [138:0] write_word = skid_valid ? skid_data : beat_word;
  wire [4:0]   write_slot = write_word[138:134];
  wire [5:0]   write_index = write_word[133:128];
  wire [127:0] write_data = write_word[127:0];
  wire [2:0]   write_bank = write_slot[4:2];
  wire [7:0]   write_addr = {write_slot[1:0], write_index};
  wire         write_req = skid_valid || beat_valid;
  wire         read_on_spare = read1_valid && read1_bank == 3'd4;
  wire         write_blocked = (read1_valid && read1_bank == write_bank) || (spare_req && write_bank == 3'd4);
  wire         write_ok = write_req && !write_blocked;

  assign spare_grant = spare_req && !read_on_spare;

  // Hold beats that lose to a read
  wire       skid_pop = skid_valid && write_ok;
  wire       skid_push = beat_valid && !(!skid_valid && write_ok);
  wire [1:0] skid_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  epc_strip_fifo #(
    .WIDTH (139)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (skid_push),
    .push_data (beat_word),
    .pop       (skid_pop),
    .out_valid (skid_valid),
    .out_data  (skid_data),
    .count     (skid_count)
  );

  // Find the slot of the next beat at the pin, with or without a beat in
  // flight. A renumbering still waiting applies to the subband after.
  wire [4:0]  slot_after = (beat_valid && fill_wrap) ? fill_slot_next : fill_slot_now;
  wire [5:0]  count_after = beat_valid ? fill_count_q + 6'd1 : fill_count_q;
  wire [4:0]  slot_beyond = (realign_valid && !realign_used) ? realign_value : next_slot(slot_after);
  wire [31:0] free_padded = {14'd0, slot_free};
  wire        start_ok = (count_after != 6'd0) || free_padded[slot_after];
  wire        start_beyond_ok = !ready_now || (count_after != 6'd63) || free_padded[slot_beyond];

  // Leave room in the skid for the beat at the pin and the next one
  wire room = (skid_next == 2'd0) || (skid_next == 2'd1 && !ready_now);

  assign ready_next = core_ready && room && start_ok && start_beyond_ok;

  // Count accepted beats
  wire fill_clk;

  epc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (beat_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always @(posedge fill_clk) begin
    if (!rst_n) begin
      fill_slot_q <= 5'd0;
      fill_count_q <= 6'd0;
    end else begin
      fill_count_q <= fill_count_q + 6'd1;
      if (fill_wrap)
        fill_slot_q <= fill_slot_next;
      else if (fill_start)
        fill_slot_q <= fill_slot_now;
    end
  end

  assign arrive_valid = beat_valid && fill_start;
  assign arrive_slot = fill_slot_now;
  assign complete_valid = write_ok && write_index == 6'd63;
  assign complete_slot = write_slot;
  assign next_start = fill_start ? fill_slot_now : fill_slot_next;

  // Address a row of the running job's slot
  always @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
      row_valid_q <= 1'b0;
    end else begin
      read1_valid <= row_req;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid;
      row_valid_q <= read3_valid;
    end
  end

  wire read1_clk;
  wire read2_clk;

  epc_clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (row_req),
    .test_enable (scan_en),
    .gated_clk   (read1_clk)
  );

  always @(posedge read1_clk) begin
    read1_bank <= read_slot[4:2];
    read1_addr <= {read_slot[1:0], row_antenna, row_beat};
    read1_lanes <= read_lanes[4*row_beat +: 4];
  end

  epc_clock_gate u_read2_gate (
    .clk         (clk),
    .enable      (read1_valid),
    .test_enable (scan_en),
    .gated_clk   (read2_clk)
  );

  always @(posedge read2_clk) begin
    read2_bank <= read1_bank;
    read2_lanes <= read1_lanes;
  end

  // Drive the five macros
  genvar bank;
  generate
    for (bank = 0; bank < 5; bank = bank + 1) begin : g_bank
      localparam [2:0] NUMBER = bank;
      wire         read_here = read1_valid && read1_bank == NUMBER;
      wire         write_here = write_ok && write_bank == NUMBER;
      wire         spare_here;
      wire         spare_store;
      wire [7:0]   spare_word;
      wire [127:0] spare_value;

      if (bank == 4) begin : g_spare
        assign spare_here = spare_grant && spare_enable;
        assign spare_store = spare_grant && spare_enable && spare_write;
        assign spare_word = {5'b10000, spare_addr};
        assign spare_value = spare_wdata;
      end else begin : g_rows
        assign spare_here = 1'b0;
        assign spare_store = 1'b0;
        assign spare_word = 8'd0;
        assign spare_value = 128'd0;
      end

      epc_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (read_here || spare_here || write_here),
        .we    (!read_here && (write_here || spare_store)),
        .addr  (read_here ? read1_addr : (spare_here ? spare_word : write_addr)),
        .wdata (spare_here ? spare_value : write_data),
        .rdata (bank_rdata[bank*128 +: 128])
      );
    end
  endgenerate

  assign spare_rdata = bank_rdata[4*128 +: 128];

  // Register the read data beside each half of the buffer, banks 0 and 1
  // west of the centre and banks 2 to 4 east of it, because the two halves
  // stand too far apart for one cycle from a macro to the row register
  wire read2_east = (read2_bank >= 3'd2);
  wire west_clk;
  wire east_clk;
  reg  [127:0] west_data_q;
  reg  [127:0] east_data_q;
  reg  [127:0] east_word;

  always @(*) begin
    case (read2_bank)
      3'd2:    east_word = bank_rdata[383:256];
      3'd3:    east_word = bank_rdata[511:384];
      default: east_word = bank_rdata[639:512];
    endcase
  end

  epc_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (read2_valid && !read2_east),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always @(posedge west_clk)
    west_data_q <= read2_bank[0] ? bank_rdata[255:128] : bank_rdata[127:0];

  epc_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (read2_valid && read2_east),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always @(posedge east_clk)
    east_data_q <= east_word;

  wire read3_clk;

  epc_clock_gate u_read3_gate (
    .clk         (clk),
    .enable      (read2_valid),
    .test_enable (scan_en),
    .gated_clk   (read3_clk)
  );

  always @(posedge read3_clk) begin
    read3_east <= read2_east;
    read3_lanes <= read2_lanes;
  end

  // Zero the lanes of layers at and above L
  wire [127:0] read_word = read3_east ? east_data_q : west_data_q;
  wire [127:0] lane_mask = {{32{read3_lanes[3]}}, {32{read3_lanes[2]}}, {32{read3_lanes[1]}}, {32{read3_lanes[0]}}};

  epc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read3_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always @(posedge row_clk)
    row_data_q <= read_word & lane_mask;

  assign row_valid = row_valid_q;
  assign row_data = row_data_q;

endmodule
