#!/usr/bin/env python3
"""Prove that the top's surviving control mutant cannot be seen.

Sign-off's mutant check leaves one control mutant of the top alive:
``product_load`` stuck at 1 in the load of ``product_im_low`` in
rtl/top/epc_cordic.v, so that the register loads every cycle. This script
cuts the product and result stages out of the CORDIC unit, with every
signal that feeds them as a free input, builds the mutant beside the
original, and asks Yosys for an induction proof that the two have the
same outputs from the same start. Since the inputs are free, the proof
holds for whatever the rest of the unit drives into them.

With --bad the mutant is one that an output does see (the result register
loads every cycle), and the proof must fail; that shows the script can
fail.

Exit 0: the expected outcome; 1: the other outcome; 2: the script could
not run (missing source lines, Yosys missing or ending without a verdict).
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCE = os.path.join(ROOT, "rtl", "top", "epc_cordic.v")

HEADER = """module {name} (
  input clk, input rst_n, input product_load, input last_zero,
  input [2:0] last_pivot, input signed [19:0] cosine,
  input signed [30:0] re_low, input signed [29:0] re_high,
  input signed [30:0] im_low, input signed [29:0] im_high,
  output out_valid, output [2:0] out_pair, output [19:0] out_c, output [39:0] out_s);
"""

SCRIPT = """read_verilog gold.v
read_verilog gate.v
proc
opt_clean
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
flatten
opt
sat -verify -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps 8 miter
"""


def fail(message):
    print(f"product_load: ERROR: {message}")
    sys.exit(2)


def block():
    """The product and result stages, from the declaration of
    product_valid to the last output assignment."""
    with open(SOURCE) as stream:
        text = stream.read()
    start = text.find("  reg product_valid;")
    end = text.find("  assign out_s = result_s;")
    if start < 0 or end < 0:
        fail(f"the product and result stages were not found in {SOURCE}")
    return text[start:end + len("  assign out_s = result_s;")] + "\n"


def replace_once(text, old, new):
    if text.count(old) != 1:
        fail(f"expected one '{old.strip()}' in the product and result stages")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="a mutant that an output sees")
    arguments = parser.parse_args()

    original = block()
    if arguments.bad:
        mutant = replace_once(original, "    if (product_valid) begin\n      result_pair",
                              "    if (1'b1) begin\n      result_pair")
    else:
        mutant = replace_once(original, "      product_im_low <= im_low;\n", "")
        mutant = replace_once(mutant, "  reg [39:0] result_s;\n",
                              "  reg [39:0] result_s;\n  always @(posedge clk) product_im_low <= im_low;\n")

    with tempfile.TemporaryDirectory() as folder:
        for name, body in (("gold", original), ("gate", mutant)):
            with open(os.path.join(folder, f"{name}.v"), "w") as stream:
                stream.write(HEADER.format(name=name) + body + "endmodule\n")
        with open(os.path.join(folder, "prove.ys"), "w") as stream:
            stream.write(SCRIPT)
        try:
            run = subprocess.run(["yosys", "-s", "prove.ys"], cwd=folder, capture_output=True, text=True,
                                 timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"yosys did not run to its end: {error}")
        log = run.stdout + run.stderr

    proven = re.search(r"Induction step proven: SUCCESS!", log) is not None and run.returncode == 0
    failed = re.search(r"(Assert failed|failed!|FAIL)", log) is not None and run.returncode != 0
    if not proven and not failed:
        print(log[-2000:])
        fail("yosys gave no verdict")
    kind = "a mutant that the result register shows" if arguments.bad else "the surviving control mutant"
    verdict = "proven equal to the original" if proven else "differs from the original"
    print(f"product_load: {kind} {verdict}")
    expected = failed if arguments.bad else proven
    print("product_load: PASS" if expected else "product_load: FAIL")
    sys.exit(0 if expected else 1)


if __name__ == "__main__":
    main()
