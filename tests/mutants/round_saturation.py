#!/usr/bin/env python3
"""Prove that the t20 saturation mutant of the tile cannot be seen.

Mutant 8 of the tile's draw holds bit 18 at 1 in '&value[28:9]' of
rtl/tile/epc_tile_round20.v, so that a positive t saturates from
2^29 - 2^18 - 2^9 on instead of 2^29 - 2^9. The recoder only sees t, the
sum of at most 16 YACC terms (one for each layer). A term is the real or
imaginary part of a product of two Q1.15 entries, at most 2^31 in
magnitude, shifted right by 7, so |t| <= 16 * 2^24 = 2^28. Yosys's SAT
solver proves that the mutant and the original give the same t20 for
every t in that range.

With --bad the mutant holds bit 28 instead, which moves the threshold to
2^28 - 2^9, inside the range, and the proof must fail.

Exit 0: the expected outcome; 1: the other outcome; 2: the script could
not run.
"""

import argparse
import re
import sys

import cutout

NAME = "round_saturation"

CHECK = """module check (input [31:0] value, output ok);
  wire [20:0] original;
  wire [20:0] mutant;
  gold u_gold (.value(value), .recoded(original));
  gate u_gate (.value(value), .recoded(mutant));
  wire in_range = ($signed(value) <= 32'sd268435456) && ($signed(value) >= -32'sd268435456);
  assign ok = !in_range || (original == mutant);
endmodule
"""

SCRIPT = """read_verilog gold.v gate.v check.v
hierarchy -top check
proc
flatten
opt
sat -prove ok 1 -verify -show-inputs
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="a mutant that the range of t reaches")
    arguments = parser.parse_args()

    print(f"{NAME}: building the recoder and its mutant")
    original = cutout.source("rtl/tile/epc_tile_round20.v")
    original = cutout.replace_once(NAME, original, "module epc_tile_round20", "module gold")
    if arguments.bad:
        changed = "&{1'b1, value[27:9]}"
    else:
        changed = "&{value[28:19], 1'b1, value[17:9]}"
    mutant = cutout.replace_once(NAME, original, "&value[28:9]", changed)
    mutant = mutant.replace("module gold", "module gate")

    print(f"{NAME}: proving t20 equal for |t| <= 2^28")
    code, log = cutout.yosys(NAME, {"gold.v": original, "gate.v": mutant, "check.v": CHECK}, SCRIPT)
    proven = code == 0 and re.search(r"SUCCESS!", log) is not None
    failed = code != 0 and re.search(r"(FAIL!|failed)", log) is not None
    if not proven and not failed:
        print(log[-2000:])
        cutout.fail(NAME, "yosys gave no verdict")

    kind = "a mutant inside the range of t" if arguments.bad else "the surviving mutant"
    verdict = "proven equal to the original" if proven else "differs from the original"
    print(f"{NAME}: {kind} {verdict}")
    expected = failed if arguments.bad else proven
    print(f"{NAME}: PASS" if expected else f"{NAME}: FAIL")
    sys.exit(0 if expected else 1)


if __name__ == "__main__":
    main()
