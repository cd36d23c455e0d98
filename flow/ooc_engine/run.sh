#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
top=${1:-engine}
seed=${2:-1}
out=build/engine/ooc/$top
mkdir -p "$out"

# SYNTHESIS
# The top engine_boundary is the engine with the decode core replaced by
# registers at its ports, which times the engine's own paths alone.
sources="rtl/pkg/hi_pkg.sv rtl/pkg/crc32_pkg.sv rtl/common/*.sv rtl/engine/*.sv"
if [ "$top" = engine_boundary ]; then
  sources="rtl/pkg/hi_pkg.sv rtl/pkg/crc32_pkg.sv rtl/common/*.sv $(ls rtl/engine/*.sv | grep -v -e decode_ -e table_builder | tr '\n' ' ')"
  sources="$sources flow/ooc_engine/decode_core_boundary.sv"
fi
yosys -q -l "$out/yosys.log" -p "
  read_slang -v flow/ecp5_slice_bb.v $sources --top ${top%_boundary}
  synth_ecp5 -top ${top%_boundary} -json $out/$top.json
  tee -q -o $out/utilization.txt stat"

# PLACE AND ROUTE
# Every port is left unplaced, and 120 MHz keeps a third of margin over the
# 90 MHz core clock.
nextpnr-ecp5 --quiet --85k --package CABGA381 --speed 8 --out-of-context \
  --placer static --seed "$seed" --freq 120 \
  --json "$out/$top.json" --report "$out/report.json" -l "$out/nextpnr.log"

grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" "$out/nextpnr.log" | tail -4
