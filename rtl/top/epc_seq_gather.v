// Gather selection and register

module epc_seq_gather (
  input                clk,
  input                scan_en,
  input                select_load,
  input  [15:0]        select_tile,
  input  [7:0]         select_field,
  input  [3:0]         select_enable,
  input                select_all,
  input                select_store,
  input  [15:0]        active,
  input                capture,
  input  [127:0]       store_data,
  input  [16*128-1:0]  tile_data,
  output reg [127:0]   data
);

  // Lane n reads 32-bit field f of one tile. Every lane can take field 0
  // and its own field n; lane 0 also takes field 2 (second antenna of a
  // precoder beat) and lane 3 field 1 (second column of a Gram beat).
  wire select_clk;
  wire data_clk;

  reg [15:0] tile_q;
  reg [7:0]  field_q;
  reg [3:0]  enable_q;
  reg        all_q;
  reg        store_q;

  epc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always @(posedge select_clk) begin
    tile_q <= select_tile;
    field_q <= select_field;
    enable_q <= select_enable;
    all_q <= select_all;
    store_q <= select_store;
  end

  // Decode the tile of each lane
  wire [15:0] hit0;
  wire [15:0] hit1;
  wire [15:0] hit2;
  wire [15:0] hit3;

  genvar t;
  generate
    for (t = 0; t < 16; t = t + 1) begin : g_hit
      assign hit0[t] = enable_q[0] && !store_q && (tile_q[3:0] == t);
      assign hit1[t] = enable_q[1] && !store_q && (tile_q[7:4] == t);
      assign hit2[t] = enable_q[2] && !store_q && (tile_q[11:8] == t);
      assign hit3[t] = enable_q[3] && !store_q && (tile_q[15:12] == t);
    end
  endgenerate

  wire [15:0] take0_f0 = (hit0 & {16{field_q[1:0] == 2'd0}}) | (active & {16{all_q}});
  wire [15:0] take0_f2 = hit0 & {16{field_q[1:0] == 2'd2}};
  wire [15:0] take1_f0 = hit1 & {16{field_q[3:2] == 2'd0}};
  wire [15:0] take1_f1 = hit1 & {16{field_q[3:2] == 2'd1}};
  wire [15:0] take2_f0 = hit2 & {16{field_q[5:4] == 2'd0}};
  wire [15:0] take2_f2 = hit2 & {16{field_q[5:4] == 2'd2}};
  wire [15:0] take3_f0 = hit3 & {16{field_q[7:6] == 2'd0}};
  wire [15:0] take3_f1 = hit3 & {16{field_q[7:6] == 2'd1}};
  wire [15:0] take3_f3 = hit3 & {16{field_q[7:6] == 2'd3}};

  // Collect the lanes
  reg [31:0] lane0;
  reg [31:0] lane1;
  reg [31:0] lane2;
  reg [31:0] lane3;
  integer s;

  always @(*) begin
    lane0 = store_data[31:0] & {32{store_q && enable_q[0]}};
    lane1 = store_data[63:32] & {32{store_q && enable_q[1]}};
    lane2 = store_data[95:64] & {32{store_q && enable_q[2]}};
    lane3 = store_data[127:96] & {32{store_q && enable_q[3]}};
    for (s = 0; s < 16; s = s + 1) begin
      lane0 = lane0 | (tile_data[128*s +: 32] & {32{take0_f0[s]}});
      lane0 = lane0 | (tile_data[128*s+64 +: 32] & {32{take0_f2[s]}});
      lane1 = lane1 | (tile_data[128*s +: 32] & {32{take1_f0[s]}});
      lane1 = lane1 | (tile_data[128*s+32 +: 32] & {32{take1_f1[s]}});
      lane2 = lane2 | (tile_data[128*s +: 32] & {32{take2_f0[s]}});
      lane2 = lane2 | (tile_data[128*s+64 +: 32] & {32{take2_f2[s]}});
      lane3 = lane3 | (tile_data[128*s +: 32] & {32{take3_f0[s]}});
      lane3 = lane3 | (tile_data[128*s+32 +: 32] & {32{take3_f1[s]}});
      lane3 = lane3 | (tile_data[128*s+96 +: 32] & {32{take3_f3[s]}});
    end
  end

  // Register the gathered word
  epc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk)
    data <= {lane3, lane2, lane1, lane0};

endmodule
