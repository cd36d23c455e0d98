#!/bin/bash
# Full-size place and route of one variant and seed: scripts/pnr.sh a|b SEED BUILD
set -euo pipefail
variant=$1
seed=$2
build=$3
out=$build/pnr/${variant}_seed${seed}
mkdir -p "$out"
status=0

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$build/synth/hi_top_${variant}.json" \
  --lpf constraints/hi_top.lpf \
  --placer static --seed "$seed" \
  --report "$out/report.json" --write "$out/routed.json" \
  --textcfg "$out/hi_top.config" \
  -l "$out/nextpnr.log" || status=$?

# a failed timing check still leaves a routed design to summarize
python3 scripts/pnr_summary.py "$out/nextpnr.log" "$out/report.json" > "$out/summary.txt"
python3 scripts/place_picture.py "$out/routed.json" "$out/placement.png"
cat "$out/summary.txt"
exit $status
