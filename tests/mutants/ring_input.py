#!/usr/bin/env python3
"""Prove that two ring-input mutants of tile t0 cannot be seen.

The tile's mutant check runs the top-level testbench with the mutant in
u_tile_t0, whose tile_index is tied to 0. That tile keeps its column, so
it never writes a ring word and never commits a ring tag. Two survivors
of the draw sit in its ring input:

  15  ring_tag_q[2] inverted, so that tag_pending takes the wrong tag;
  21  '~rst_n' inverted in the enable of ring_in_gate, so that the ring
      input registers load in every cycle out of reset.

This script cuts the tile's logic from its reset register to the column
tag out of rtl/tile/epc_tile.v: the broadcast, ring and partner input
registers, the root clock gate, CONFIG and the tag. Every other signal
that feeds it is a free input, tile_index is 0, and each clock gate is
modelled as the enable of its gated clock. rst_n stays low for at least
4 cycles each time it falls, as the interface description requires. The
outputs are everything that the rest of the tile reads, each under the
condition in which it is read:

  ring_idx_q and ring_data_q   while ring_write is high;
  tag_q                        once the tile has been active since the
                               last reset edge of the root clock, since
                               every operation that reads the tag, and
                               every MAC result that carries it to the
                               ring output, needs an active tile after
                               that edge;
  tag_q[1:0]                   in the last cycle of reset, whose edge
                               loads D and own_next with it.

One register is left to the schedule and not proved: own_current, which
the reset loads from own_next, is loaded again by the first GRAM operation
of every job (sel = 0) before any operation reads it.

ABC's PDR then proves, from a start of zeros, that the original and the
mutant give the same outputs under every input sequence.

With --bad the mutant writes ring words although the tile keeps its
column, which ring_write shows, and the proof must fail.

The tile's own testbench drives every tile position, where mutant 15 is
seen. With --every-index the script proves mutant 21 alone for each
tile_index from 0 to 15, and --bad then builds the bad mutant at index 1.

Exit 0: the expected outcome for every mutant; 1: another outcome; 2: the
script could not run.
"""

import argparse
import sys

import cutout

NAME = "ring_input"

HEADER = """module {name} (
  input clk, input rst_n, input [3:0] tile_index, input busy,
  input bcast_valid, input [3:0] bcast_op, input [3:0] bcast_idx, input [3:0] bcast_sel,
  input [127:0] bcast_data,
  input ring_in_valid, input [3:0] ring_in_idx, input [3:0] ring_in_tag, input [95:0] ring_in_data,
  input pair_in_valid, input [95:0] pair_in_data,
  input scan_en,
  output [511:0] seen);

  localparam [3:0] OP_CONFIG = 4'd1;
  localparam [3:0] OP_GRAM   = 4'd2;
  localparam [3:0] OP_UADD   = 4'd3;
  localparam [3:0] OP_READ   = 4'd4;
  localparam [3:0] OP_RDV    = 4'd5;
  localparam [3:0] OP_MAXC   = 4'd6;
  localparam [3:0] OP_SHIFT  = 4'd7;
  localparam [3:0] OP_PAIRS  = 4'd8;
  localparam [3:0] OP_APPLY  = 4'd9;
  localparam [3:0] OP_TURN   = 4'd10;
  localparam [3:0] OP_VLOAD  = 4'd11;
  localparam [3:0] OP_DLOAD  = 4'd12;
  localparam [3:0] OP_YACC   = 4'd13;
  localparam [3:0] OP_PACC   = 4'd14;
  localparam [3:0] OP_RDY    = 4'd15;
"""

FOOTER = """
  // Track activity since the last reset edge of the root clock
  reg since_active;

  always @(posedge clk) begin
    if (clk_root_on & reset)
      since_active <= 1'b0;
    else if (active_q)
      since_active <= 1'b1;
  end

  // Outputs as the rest of the tile reads them
  assign seen = {clk_root_on, active_q, keep_q, width_q, turn_commit, ring_write, since_active,
                 ring_write ? ring_idx_q : 4'd0, ring_write ? ring_data_q : 96'd0,
                 since_active ? tag_q : 4'd0, (reset & rst_n & clk_root_on) ? tag_q[1:0] : 2'd0,
                 pair_valid_q, pair_data_q, bcast_valid_q, op_hot, idx_q, sel_q, data_q, index_q};
endmodule
"""

CHECK = """module check (
  input clk, input reset_request, input busy,
  input bcast_valid, input [3:0] bcast_op, input [3:0] bcast_idx, input [3:0] bcast_sel,
  input [127:0] bcast_data,
  input ring_in_valid, input [3:0] ring_in_idx, input [3:0] ring_in_tag, input [95:0] ring_in_data,
  input pair_in_valid, input [95:0] pair_in_data,
  output bad);

  // Hold rst_n low for at least 4 cycles
  reg [1:0] hold;
  wire rst_n = ~reset_request & (hold == 2'd0);

  always @(posedge clk)
    hold <= (hold != 2'd0) ? hold - 2'd1 : (rst_n ? 2'd0 : 2'd3);

  wire [511:0] original;
  wire [511:0] mutant;

  gold u_gold (.clk(clk), .rst_n(rst_n), .tile_index(4'd{index}), .busy(busy), .bcast_valid(bcast_valid),
               .bcast_op(bcast_op), .bcast_idx(bcast_idx), .bcast_sel(bcast_sel), .bcast_data(bcast_data),
               .ring_in_valid(ring_in_valid), .ring_in_idx(ring_in_idx), .ring_in_tag(ring_in_tag),
               .ring_in_data(ring_in_data), .pair_in_valid(pair_in_valid), .pair_in_data(pair_in_data),
               .scan_en(1'b0), .seen(original));

  gate u_gate (.clk(clk), .rst_n(rst_n), .tile_index(4'd{index}), .busy(busy), .bcast_valid(bcast_valid),
               .bcast_op(bcast_op), .bcast_idx(bcast_idx), .bcast_sel(bcast_sel), .bcast_data(bcast_data),
               .ring_in_valid(ring_in_valid), .ring_in_idx(ring_in_idx), .ring_in_tag(ring_in_tag),
               .ring_in_data(ring_in_data), .pair_in_valid(pair_in_valid), .pair_in_data(pair_in_data),
               .scan_en(1'b0), .seen(mutant));

  assign bad = original != mutant;
endmodule
"""

MUTANTS = {
    "15": ("ring_tag_q[2] inverted",
           "        tag_pending <= ring_tag_q;\n",
           "        tag_pending <= ring_tag_q ^ 4'b0100;\n"),
    "21": ("'~rst_n' inverted in the enable of ring_in_gate",
           "(~rst_n | reset | (active_q & ring_in_valid) | ring_valid_q)",
           "(rst_n | reset | (active_q & ring_in_valid) | ring_valid_q)"),
}

BAD = ("ring words written although the tile keeps its column",
       "wire       ring_write = ring_valid_q & ~keep_q;",
       "wire       ring_write = ring_valid_q;")


def cut():
    text = cutout.source("rtl/tile/epc_tile.v")
    block = cutout.between(NAME, text, "    // Register the reset", "        tag_pending <= ring_tag_q;")
    block += "    end\n"
    block = cutout.replace_once(NAME, block, "    wire busy;\n", "")
    return cutout.gates_to_enables(NAME, block, {"clk": "1'b1"})


def prove(number, title, old, new, block, index=0):
    print(f"{NAME}: mutant {number}, {title}, tile_index {index}")
    mutant = cutout.replace_once(NAME, block, old, new)
    files = {
        "gold.v": HEADER.format(name="gold") + block + FOOTER,
        "gate.v": HEADER.format(name="gate") + mutant + FOOTER,
        "check.v": CHECK.replace("{index}", str(index)),
    }
    return cutout.pdr(NAME, files, "check")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="a mutant that the outputs see")
    parser.add_argument("--every-index", action="store_true", help="mutant 21 at every tile_index")
    arguments = parser.parse_args()

    block = cut()
    if arguments.bad:
        proven = prove("bad", *BAD, block, 1 if arguments.every_index else 0)
        print(f"{NAME}: the bad mutant {'proven equal to' if proven else 'differs from'} the original")
        expected = not proven
    elif arguments.every_index:
        expected = True
        title, old, new = MUTANTS["21"]
        for index in range(16):
            proven = prove("21", title, old, new, block, index)
            print(f"{NAME}: mutant 21 at tile_index {index} {'proven equal to' if proven else 'differs from'} the original")
            expected = expected and proven
    else:
        expected = True
        for number, (title, old, new) in MUTANTS.items():
            proven = prove(number, title, old, new, block)
            print(f"{NAME}: mutant {number} {'proven equal to' if proven else 'differs from'} the original")
            expected = expected and proven

    print(f"{NAME}: PASS" if expected else f"{NAME}: FAIL")
    sys.exit(0 if expected else 1)


if __name__ == "__main__":
    main()
