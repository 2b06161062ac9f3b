#!/usr/bin/env python3
"""Prove the two facts that hide the GRAM fill mutant of the tile.

Mutant 20 of the tile's draw holds gram_fill at 0 in rtl/tile/epc_tile.v,
so that the fill before antenna 0 (GRAM with idx 15) issues a MAC
operation like any other GRAM. Two facts make that operation change no G
entry, and this script proves each with ABC's PDR from a start of zeros:

  rows  The row feeder (rtl/top/epc_seq_rows.v) sends every fill with
        zero in bits 63:0, the lanes that the MAC units multiply. All of
        the feeder's inputs are free.
  mac   A GRAM operation whose lane is zero writes back exactly the G
        entry that it read, whatever the other operand, the entry, the
        reset and the issue cycles. The MAC unit (rtl/tile/epc_tile_mac.v)
        runs with every input free but the GRAM controls and the zero
        lane, which every issue takes. Only the chain addend reads the
        accumulators, so an operation with the base addend depends on no
        other operation.

What is left follows from the schedule: the sequencer sends a job's fill right
after its CONFIG, with one operation a cycle, so no other write reaches
the entry between the read and the write-back, and the next GRAM
operation of the same unit writes accumulator slot 0 again before a chain
reads it.

With --bad the feeder's fill carries the lower half of its row read, and
the MAC operation adds a lane of one, and both proofs must fail.

Exit 0: the expected outcome for both; 1: another outcome; 2: the script
could not run.
"""

import argparse
import sys

import cutout

NAME = "gram_fill"

ROWS_CHECK = """module check (
  input clk, input rst_n, input stop, input start, input precoder, input [2:0] pair, input hole,
  input [4:0] width, input [3:0] half, input [127:0] row_data,
  output bad);

  wire         op_valid;
  wire [3:0]   op_idx;
  wire [127:0] op_data;
  wire         fill_mode;

  epc_seq_rows u_rows (.clk(clk), .scan_en(1'b0), .rst_n(rst_n), .stop(stop), .start(start),
    .precoder(precoder), .pair(pair), .hole(hole), .width(width), .half(half), .row_req(),
    .row_antenna(), .row_beat(), .row_data(row_data), .op_valid(op_valid), .op_last(), .op_idx(op_idx),
    .op_sel(), .op_data(op_data), .gram_mode(fill_mode));

  assign bad = op_valid & fill_mode & (op_idx == 4'd15) & (op_data[63:0] != 64'd0);
endmodule
"""

MAC_CHECK = """module check (
  input clk, input reset, input issue,
  input [19:0] b_real, input [19:0] b_imag, input b_real_round, input b_imag_round,
  input [10:0] tag, input [63:0] column_data,
  output bad);

  wire        base_valid;
  wire        result_valid;
  wire [31:0] result_real;
  wire [31:0] result_imag;
  reg  [63:0] base_q;

  // Load the base entry as the tile does, the cycle before the sum
  always @(posedge clk)
    if (reset | base_valid)
      base_q <= column_data;

  epc_tile_mac #(.TAG_WIDTH(11)) u_mac (.clk(clk), .reset(reset), .scan_enable(1'b0), .issue(issue),
    .a_real({{16'd0, {lane}}}), .a_imag(32'd0), .b_real(b_real), .b_imag(b_imag),
    .b_real_round(b_real_round), .b_imag_round(b_imag_round), .conjugate_a(1'b1),
    .negate_b_real(1'b0), .negate_b_imag(1'b0), .shift_select(2'd0), .vector_format(1'b0),
    .addend_select(2'd2), .slot(1'b0), .tag(tag), .base_valid(base_valid), .base_tag(),
    .base_real(base_q[31:0]), .base_imag(base_q[63:32]), .result_valid(result_valid), .result_tag(),
    .result_real(result_real), .result_imag(result_imag), .vector_real(), .vector_imag(),
    .slot0_real(), .slot0_imag(), .slot1_real(), .slot1_imag(), .busy());

  assign bad = result_valid & ({{result_imag, result_real}} != base_q);
endmodule
"""


def rows(bad):
    print(f"{NAME}: rows, the fill's lower half")
    text = cutout.source("rtl/top/epc_seq_rows.v")
    text = cutout.replace_once(NAME, text, "  output [127:0] op_data\n);",
                               "  output [127:0] op_data,\n  output         gram_mode\n);")
    text = cutout.replace_once(NAME, text, "\nendmodule", "\n  assign gram_mode = !mode_y;\n\nendmodule")
    if bad:
        text = cutout.replace_once(NAME, text, "  wire [63:0]  x_half = (number[0] ? hold_x[127:64] : hold_x[63:0]) & {64{x_live}};",
                                   "  wire [63:0]  x_half = number[0] ? hold_x[127:64] : hold_x[63:0];")
    text = cutout.gates_to_enables(NAME, text, {"clk": "1'b1"})
    return cutout.pdr(NAME, {"rows.v": text, "check.v": ROWS_CHECK}, "check")


def mac(bad):
    print(f"{NAME}: mac, a GRAM operation on a zero lane")
    text = cutout.gates_to_enables(NAME, cutout.source("rtl/tile/epc_tile_mac.v"), {"clk": "1'b1"})
    files = {"mac.v": text}
    for part in ("booth", "clamp", "saturate"):
        files[f"{part}.v"] = cutout.source(f"rtl/tile/epc_tile_{part}.v")
    files["check.v"] = MAC_CHECK.format(lane="16'd1" if bad else "16'd0")
    return cutout.pdr(NAME, files, "check")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="a fill with data and a lane of one")
    arguments = parser.parse_args()

    expected = True
    for step in (rows, mac):
        proven = step(arguments.bad)
        print(f"{NAME}: {step.__name__} {'proven' if proven else 'fails'}")
        expected = expected and (proven != arguments.bad)

    print(f"{NAME}: PASS" if expected else f"{NAME}: FAIL")
    sys.exit(0 if expected else 1)


if __name__ == "__main__":
    main()
