#!/usr/bin/env bash
# Strip controller unit test
#
# tests/unit/strip/run.sh
#
# Builds epc_top with the models of the sequencer, the tiles and the
# register unit in build/unit_strip with Icarus Verilog, and runs the
# scenarios of tb_strip.sv.

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit_strip}
here=$root/tests/unit/strip
mkdir -p "$out"

# take every top module but those the models replace
rtl=()
for file in "$root"/rtl/top/*.v; do
  case $(basename "$file") in
    epc_sequencer.v|epc_seq_*.v|epc_cordic*.v|epc_divider*.v|epc_registers.v|epc_reg_*.v|epc_ahb_slave.v) ;;
    *) rtl+=("$file") ;;
  esac
done

echo "build: strip bench"
iverilog -g2012 -o "$out/tb_strip.vvp" -s tb_strip \
  "$root"/rtl/common/*.v "$root"/tb/models/*_ASAP7_75t_R.v "$root"/tb/models/fakeram*.v \
  "${rtl[@]}" "$here"/strip_*_model.sv "$here/tb_strip.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

echo "run: strip bench"
vvp -n "$out/tb_strip.vvp" | tee "$out/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$out/run.log"
