// Sixteen tiles for the sequencer testbench

module seq_tiles #(
  parameter int MAC_UNITS = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [4:0]    ring_width,
  input  logic          bcast_valid,
  input  logic [3:0]    bcast_op,
  input  logic [3:0]    bcast_idx,
  input  logic [3:0]    bcast_sel,
  input  logic [127:0]  bcast_data,
  output logic [2047:0] gather_data,
  output int            errors
);

  localparam int RING = 105;

  logic         fan_valid;
  logic [3:0]   fan_op, fan_idx, fan_sel;
  logic [127:0] fan_data;
  logic [16*RING-1:0] ring_out, ring_in;
  logic [15:0]  pair_valid;
  logic [15:0]  tile_valid;
  logic [2047:0] tile_data;
  logic [63:0]  pair_idx;
  logic [16*96-1:0] pair_data;

  initial errors = 0;

  epc_strip_broadcast fanout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(bcast_valid),
    .in_op(bcast_op),
    .in_idx(bcast_idx),
    .in_sel(bcast_sel),
    .in_data(bcast_data),
    .out_valid(fan_valid),
    .out_op(fan_op),
    .out_idx(fan_idx),
    .out_sel(fan_sel),
    .out_data(fan_data)
  );

  epc_strip_ring #(
    .WIDTH(RING)
  ) ring (
    .clk(clk),
    .rst_n(rst_n),
    .ring_width(ring_width),
    .ring_out(ring_out),
    .ring_in(ring_in)
  );

  // gather registers of the strip, two stages for each column pair of tiles
  logic [2047:0] near_data;
  logic [15:0]   near_valid;

  for (genvar c = 0; c < 4; c++) begin : g_gather
    epc_strip_gather #(
      .PASS_VALID(1)
    ) gather (
      .clk(clk),
      .scan_en(1'b0),
      .in_valid({tile_valid[9 + 2*c], tile_valid[8 + 2*c], tile_valid[1 + 2*c], tile_valid[2*c]}),
      .in_data({tile_data[128*(9 + 2*c) +: 128], tile_data[128*(8 + 2*c) +: 128],
                tile_data[128*(1 + 2*c) +: 128], tile_data[128*(2*c) +: 128]}),
      .out_valid({near_valid[9 + 2*c], near_valid[8 + 2*c], near_valid[1 + 2*c], near_valid[2*c]}),
      .out_data({near_data[128*(9 + 2*c) +: 128], near_data[128*(8 + 2*c) +: 128],
                 near_data[128*(1 + 2*c) +: 128], near_data[128*(2*c) +: 128]})
    );

    epc_strip_gather relay (
      .clk(clk),
      .scan_en(1'b0),
      .in_valid({near_valid[9 + 2*c], near_valid[8 + 2*c], near_valid[1 + 2*c], near_valid[2*c]}),
      .in_data({near_data[128*(9 + 2*c) +: 128], near_data[128*(8 + 2*c) +: 128],
                near_data[128*(1 + 2*c) +: 128], near_data[128*(2*c) +: 128]}),
      .out_valid(),
      .out_data({gather_data[128*(9 + 2*c) +: 128], gather_data[128*(8 + 2*c) +: 128],
                 gather_data[128*(1 + 2*c) +: 128], gather_data[128*(2*c) +: 128]})
    );
  end

  for (genvar t = 0; t < 16; t++) begin : g_tile
    localparam int PARTNER = (t < 8) ? t + 8 : t - 8;
    logic [RING-1:0] out_word;
    logic [RING-1:0] in_word;

    assign ring_out[RING*t +: RING] = out_word;
    assign in_word = ring_in[RING*t +: RING];

    epc_tile #(
      .MAC_UNITS(MAC_UNITS)
    ) tile (
      .clk(clk),
      .rst_n(rst_n),
      .tile_index(t[3:0]),
      .bcast_valid(fan_valid),
      .bcast_op(fan_op),
      .bcast_idx(fan_idx),
      .bcast_sel(fan_sel),
      .bcast_data(fan_data),
      .gather_valid(tile_valid[t]),
      .gather_data(tile_data[128*t +: 128]),
      .ring_in_valid(in_word[104]),
      .ring_in_idx(in_word[103:100]),
      .ring_in_tag(in_word[99:96]),
      .ring_in_data(in_word[95:0]),
      .ring_out_valid(out_word[104]),
      .ring_out_idx(out_word[103:100]),
      .ring_out_tag(out_word[99:96]),
      .ring_out_data(out_word[95:0]),
      .pair_in_valid(pair_valid[PARTNER]),
      .pair_in_idx(pair_idx[4*PARTNER +: 4]),
      .pair_in_data(pair_data[96*PARTNER +: 96]),
      .pair_out_valid(pair_valid[t]),
      .pair_out_idx(pair_idx[4*t +: 4]),
      .pair_out_data(pair_data[96*t +: 96]),
      .scan_en(1'b0),
      .scan_in(12'd0),
      .scan_out()
    );
  end

endmodule
