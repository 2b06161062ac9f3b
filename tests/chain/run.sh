#!/usr/bin/env bash
# Chain testbench

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/chain}
tests=${*:-chain chain_reset chain_mismatch chain_drop_arriving chain_drop_before_rows chain_abort_before_rows \
  chain_drop_early_gram chain_fabric_reset_return chain_fabric_reset_forward chain_realign_fill_middle \
  chain_realign_fill_tail chain_renumber_fill_middle chain_renumber_fill_tail chain_abort_renumber_middle \
  chain_abort_renumber_tail chain_renumber_waiting_middle chain_renumber_waiting_tail \
  chain_renumber_waiting_head}
cd "$root"
mkdir -p "$out"

# check the committed cases against the model
for spec in chain:case:48 chain_long:case_long:107; do
  IFS=: read -r name folder count <<< "$spec"
  echo "case: regenerating $name into $out/$folder"
  rm -rf "$out/$folder"
  if ! tclsh model/make_chain_case.tcl "$out/$folder" "$count" > "$out/$folder.log" 2>&1; then
    tail -5 "$out/$folder.log"
    echo "case: generator failed"
    echo "0 passed, 1 failed"
    exit 1
  fi
  for node in head middle1 middle2 tail; do
    if ! diff -rq "$out/$folder/$node" "tests/cases/$name/$node" > /dev/null; then
      echo "case: tests/cases/$name/$node differs from the generator's output"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
  echo "case: tests/cases/$name matches the model"
done

# build four nodes; Verilator skips the build when nothing has changed
echo "build: Verilator, four epc_top instances, log in $out/build.log"
started=$(date +%s)
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module epc_chain_tb \
    -Mdir "$out/vlt" -o epc_chain_tb -j 4 \
    rtl/common/*.v rtl/tile/*.v rtl/top/*.v tb/models/*.v tb/epc_ahb_master.sv \
    tests/chain/epc_chain_pkg.sv tests/chain/epc_chain_tb.sv > "$out/build.log" 2>&1; then
  grep -m 10 '%Error' "$out/build.log"
  echo "build: failed"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "build: done in $(( $(date +%s) - started )) s"

# run each test, showing its progress lines
passed=0
failed=0
for test in $tests; do
  log=$out/$test.log
  echo "run: +test=$test, log in $log"
  started=$(date +%s)
  : > "$log"
  timeout 600 "$out/vlt/epc_chain_tb" +test="$test" +period_ns=1.01725 > "$log" 2>&1 &
  pid=$!
  tail -n +1 -f --pid=$pid "$log" | grep --line-buffered -E 'complete|core reset|ready fell|dropped|held|released|renumbered|served|hresetn fell|FAIL|BENCH' \
    | sed 's/^/  /'
  wait $pid
  status=$?
  seconds=$(( $(date +%s) - started ))
  if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "run: $test passed in $seconds s"
    passed=$((passed + 1))
  else
    echo "run: $test FAILED in $seconds s (exit status $status)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
