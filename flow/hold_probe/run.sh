#!/bin/bash
# The route summary must report hold violations on a design that has them.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build}/hold_probe
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_slang flow/hold_probe/shift_chain.sv --top shift_chain; synth_ecp5 -top shift_chain -json $out/shift_chain.json" || exit 1
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --no-promote-globals --freq 100 \
  --json "$out/shift_chain.json" --report "$out/report.json" -l "$out/nextpnr.log" > /dev/null 2>&1

python3 scripts/pnr_summary.py "$out/nextpnr.log" "$out/report.json" > "$out/summary.txt" || exit 1
cat "$out/summary.txt"
clocks=$(grep -c -E "^(clk|reference_clock)[^a-z_]" "$out/summary.txt")
if [ "$clocks" -ne 2 ]; then
  echo "hold probe: the summary lists $clocks of the 2 clocks"
  exit 1
fi
if grep -q "^hold: [1-9][0-9]* violations" "$out/summary.txt" && grep -q "^timing: FAIL" "$out/summary.txt"; then
  echo "hold probe: both clocks timed, violations reported and the route judged failed"
else
  echo "hold probe: the summary missed the hold violations"
  exit 1
fi
