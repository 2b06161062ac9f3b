#!/usr/bin/env bash
# Sequencer unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit_seq}
layers=${*:-16 7 2}
mac_units=${MAC_UNITS:-2}
cordic=${CORDIC:-rtl}
tiles=${TILES:-rtl}
here=$root/tests/unit/sequencer

mkdir -p "$out"
echo "vectors: L = $layers"
tclsh "$here/make_vectors.tcl" "$out/vectors" 20261220 $layers

# list the cases, a single node first so that the aborts run on it
: > "$out/cases.txt"
for count in $layers; do
  echo "$out/vectors/L$count/single single" >> "$out/cases.txt"
done
for count in $layers; do
  for role in head middle tail; do
    echo "$out/vectors/L$count/$role $role" >> "$out/cases.txt"
  done
done

# add the project's node cases, all but the layer mismatch, which the
# strip controller drops before a job starts. Only node cases hold
# channel rows; the tile's workload case has none.
for case in "$root"/tests/cases/*/; do
  name=$(basename "$case")
  if [ "$name" != mismatch ] && [ -f "$case/setup.hex" ] && [ -f "$case/chan.hex" ]; then
    echo "$case project" >> "$out/cases.txt"
  fi
done

# CORDIC=model takes the testbench's behavioural CORDIC unit
if [ "$cordic" = model ]; then
  cordic_files="$here/seq_cordic_model.sv"
else
  cordic_files="$root/rtl/top/epc_cordic.v $root/rtl/top/epc_cordic_stage.v"
fi

# TILES=model takes the testbench's behavioural tiles
if [ "$tiles" = model ]; then
  tile_files="$here/seq_tiles_model.sv"
else
  tile_files="$here/seq_tiles_rtl.sv $root/rtl/tile/*.v $root/rtl/top/epc_strip_broadcast.v $root/rtl/top/epc_strip_gather.v $root/rtl/top/epc_strip_ring.v"
fi

echo "build: MAC_UNITS = $mac_units, CORDIC $cordic, tiles $tiles"
verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -GMAC_UNITS="$mac_units" --top-module tb_sequencer -Mdir "$out/obj_${mac_units}_${cordic}_$tiles" \
  "$here/tb_sequencer.sv" $tile_files \
  "$root"/rtl/top/epc_sequencer.v "$root"/rtl/top/epc_seq_*.v "$root/rtl/top/epc_strip_fifo.v" \
  $cordic_files \
  "$root/rtl/top/epc_divider.v" "$root/rtl/top/epc_divider_step.v" \
  "$root/rtl/common/epc_clock_gate.v" "$root/tb/models/ICGx2_ASAP7_75t_R.v" \
  > "$out/build_${mac_units}_${cordic}_$tiles.log" 2>&1 || { tail -20 "$out/build_${mac_units}_${cordic}_$tiles.log"; exit 1; }

status=0
for stall in 0 30; do
  echo "run: stalls $stall%"
  "$out/obj_${mac_units}_${cordic}_$tiles/Vtb_sequencer" +cases="$out/cases.txt" +stall=$stall +seed=7 \
    | tee "$out/run_${mac_units}_${cordic}_${tiles}_$stall.log"
  grep -q '^PASS$' "$out/run_${mac_units}_${cordic}_${tiles}_$stall.log" || status=1
done
exit $status
