#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
top=${1:-engine}
shift || true
seeds=${*:-1}
out=build/engine/ooc/$top
mkdir -p "$out"

# SYNTHESIS
# The top engine_boundary is the engine with the decode core replaced by
# registers at its ports, which times the engine's own paths alone.
sources="rtl/pkg/hi_pkg.sv rtl/pkg/crc32_pkg.sv rtl/pkg/context_pkg.sv rtl/common/*.sv rtl/engine/*.sv"
if [ "$top" = engine_boundary ]; then
  sources="rtl/pkg/hi_pkg.sv rtl/pkg/crc32_pkg.sv rtl/pkg/context_pkg.sv rtl/common/*.sv $(ls rtl/engine/*.sv | grep -v -e decode_ -e table_builder | tr '\n' ' ')"
  sources="$sources flow/ooc_engine/decode_core_boundary.sv"
fi
yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_slang -v flow/ecp5_slice_bb.v $sources --top ${top%_boundary}
  synth_ecp5 -top ${top%_boundary} -json $out/$top.json
  tee -q -o $out/utilization.txt stat"

# PLACE AND ROUTE
# Every port is left unplaced, and 120 MHz keeps a third of margin over the
# 90 MHz core clock. The cells are confined to a band around an EBR row, as
# in a full device, and the seeds run side by side.
region=flow/ooc_engine/region_engine.py
[ "$top" = decode_core ] && region=flow/ooc_engine/region_core.py
for seed in $seeds; do
  nextpnr-ecp5 --quiet --85k --package CABGA381 --speed 8 --out-of-context \
    --placer static --seed "$seed" --freq 120 --pre-place "$region" \
    --json "$out/$top.json" --report "$out/report_seed$seed.json" -l "$out/nextpnr_seed$seed.log" \
    > /dev/null 2>&1 &
done
wait

# A seed without a final Fmax line did not route, and fails.
status=0
for seed in $seeds; do
  log=$out/nextpnr_seed$seed.log
  fmax=$(grep "Max frequency for clock" "$log" | tail -1 || true)
  cells=$(grep -E "TRELLIS_COMB:" "$log" | tail -1 | sed -E 's/.*TRELLIS_COMB: *([0-9]+).*/\1/' || true)
  if ! grep -q "Router2 time\|Routing complete" "$log" || [ -z "$fmax" ]; then
    echo "seed $seed: not routed"
    status=1
  else
    echo "seed $seed: ${fmax#*: } LUT cells $cells"
    echo "$fmax" | grep -q PASS || status=1
  fi
done
exit $status
