#!/usr/bin/env python3
"""Prove that the gather-valid reset mutant of tile t0 cannot be seen.

Mutant 17 of the tile's draw inverts the reset value of gather_valid_q in
rtl/tile/epc_tile.v, so that the valid leaves reset high and stays high
until the tile's next result. The valid only enables the two gather copy
registers of the strip (rtl/top/epc_strip_gather.v), and the sequencer
takes a tile's gather word only at the fixed latency of an operation that
it sent to that tile. Tile t0 is active at every layer count, so every
word that the sequencer takes from it was loaded with the valid after the
last reset.

This script cuts the tile's gather output stage and the strip's two copy
stages out, with every signal that feeds them as a free input, builds the
mutant beside them, and lets ABC's PDR prove from a start of zeros that
the outer copy holds the same word in both, once a result of the
original has reached it since the last reset, and that gather_busy, which
keeps the root clock on, is the same.

With --bad the valid never rises, so that the copies keep old words, and
the proof must fail.

Exit 0: the expected outcome; 1: the other outcome; 2: the script could
not run.
"""

import argparse
import sys

import cutout

NAME = "gather_valid"

HEADER = """module {name} (
  input clk, input rst_n,
  input op_read, input op_rdv, input op_rdy, input uadd_done, input maxc_done,
  input [63:0] read_a_gram, input [63:0] read_b_data, input [31:0] read_a_vector,
  input [63:0] y_hold_low, input [63:0] y_hold_high, input [63:0] uadd_sum, input [30:0] max_magnitude,
  input [2:0] other_valid, input [383:0] other_data,
  output busy, output loaded, output [127:0] word);

  reg reset;

  always @(posedge clk)
    reset <= ~rst_n;
"""

FOOTER = """
  // Copy the word twice, as the strip does
  wire [3:0]   near_valid;
  wire [511:0] near_data;
  wire [511:0] far_data;

  strip_{name} #(.PASS_VALID(1)) u_near (.clk(clk), .scan_en(1'b0), .in_valid({{other_valid, gather_valid}}),
    .in_data({{other_data, gather_data}}), .out_valid(near_valid), .out_data(near_data));

  strip_{name} u_far (.clk(clk), .scan_en(1'b0), .in_valid(near_valid), .in_data(near_data),
    .out_valid(), .out_data(far_data));

  // Follow the results of operations that reached the tile out of reset
  reg fresh_tile;
  reg fresh_near;
  reg result_in;

  always @(posedge clk) begin
    if (gather_load)
      fresh_tile <= rst_n & ~reset;
    if (gather_valid)
      fresh_near <= fresh_tile;
  end

  always @(posedge clk) begin
    if (~rst_n | reset)
      result_in <= 1'b0;
    else if (near_valid[0])
      result_in <= fresh_near;
  end

  assign busy = gather_busy;
  assign loaded = result_in;
  assign word = far_data[127:0];
endmodule
"""

CHECK = """module check (
  input clk, input rst_n,
  input op_read, input op_rdv, input op_rdy, input uadd_done, input maxc_done,
  input [63:0] read_a_gram, input [63:0] read_b_data, input [31:0] read_a_vector,
  input [63:0] y_hold_low, input [63:0] y_hold_high, input [63:0] uadd_sum, input [30:0] max_magnitude,
  input [2:0] other_valid, input [383:0] other_data,
  output bad);

  wire         busy_original;
  wire         busy_mutant;
  wire         loaded;
  wire [127:0] word_original;
  wire [127:0] word_mutant;

  gold u_gold (.clk(clk), .rst_n(rst_n), .op_read(op_read), .op_rdv(op_rdv), .op_rdy(op_rdy),
    .uadd_done(uadd_done), .maxc_done(maxc_done), .read_a_gram(read_a_gram), .read_b_data(read_b_data),
    .read_a_vector(read_a_vector), .y_hold_low(y_hold_low), .y_hold_high(y_hold_high), .uadd_sum(uadd_sum),
    .max_magnitude(max_magnitude), .other_valid(other_valid), .other_data(other_data),
    .busy(busy_original), .loaded(loaded), .word(word_original));

  gate u_gate (.clk(clk), .rst_n(rst_n), .op_read(op_read), .op_rdv(op_rdv), .op_rdy(op_rdy),
    .uadd_done(uadd_done), .maxc_done(maxc_done), .read_a_gram(read_a_gram), .read_b_data(read_b_data),
    .read_a_vector(read_a_vector), .y_hold_low(y_hold_low), .y_hold_high(y_hold_high), .uadd_sum(uadd_sum),
    .max_magnitude(max_magnitude), .other_valid(other_valid), .other_data(other_data),
    .busy(busy_mutant), .loaded(), .word(word_mutant));

  assign bad = (busy_original != busy_mutant) | (loaded & (word_original != word_mutant));
endmodule
"""

MUTANT = ("        if (reset) begin\n            gather_valid_q <= 1'b0;",
          "        if (reset) begin\n            gather_valid_q <= 1'b1;")

BAD = ("            gather_valid_q <= gather_load;",
       "            gather_valid_q <= 1'b0;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="a mutant that the copies show")
    arguments = parser.parse_args()

    text = cutout.source("rtl/tile/epc_tile.v")
    block = cutout.between(NAME, text, "    // Gather output", "    assign gather_data = gather_data_q;")
    block = block.replace("    assign gather_valid = gather_valid_q;\n",
                          "    wire gather_valid = gather_valid_q;\n")
    block = block.replace("    assign gather_data = gather_data_q;\n",
                          "    wire [127:0] gather_data = gather_data_q;\n")
    strip = cutout.source("rtl/top/epc_strip_gather.v")
    strip = cutout.gates_to_enables(NAME, strip, {"clk": "1'b1"})

    old, new = BAD if arguments.bad else MUTANT
    kind = "a mutant whose valid never rises" if arguments.bad else "mutant 17"
    print(f"{NAME}: {kind}")
    mutant = cutout.replace_once(NAME, block, old, new)
    block = cutout.gates_to_enables(NAME, block, {"clk": "1'b1"})
    mutant = cutout.gates_to_enables(NAME, mutant, {"clk": "1'b1"})
    files = {}
    for name, body in (("gold", block), ("gate", mutant)):
        files[f"{name}.v"] = (HEADER.format(name=name) + body + FOOTER.format(name=name) +
                              strip.replace("module epc_strip_gather", f"module strip_{name}"))
    files["check.v"] = CHECK
    proven = cutout.pdr(NAME, files, "check")

    print(f"{NAME}: {kind} {'proven equal to' if proven else 'differs from'} the original")
    expected = not proven if arguments.bad else proven
    print(f"{NAME}: PASS" if expected else f"{NAME}: FAIL")
    sys.exit(0 if expected else 1)


if __name__ == "__main__":
    main()
