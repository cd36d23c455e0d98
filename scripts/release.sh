#!/bin/bash
# Every full-size result from committed files: scripts/release.sh BUILD
set -uo pipefail
cd "$(dirname "$0")/.."
build=$(realpath -ms "${1:-build}")
out=$build/release
rm -rf "$out"
mkdir -p "$out"

# Each run keeps its own log in $out and adds a row of name, status and
# seconds to runs.tsv. Runs side by side append to it at once, which is
# safe for lines this short.
run() {
  local name=$1
  shift
  local start=$SECONDS status=0
  echo "=== $name: $*"
  "$@" > "$out/$name.log" 2>&1 || status=$?
  printf '%s\t%s\t%s\n' "$name" "$status" $((SECONDS - start)) >> "$out/runs.tsv"
  echo "=== $name: exit status $status after $((SECONDS - start)) s"
  return $status
}

skip() {
  local name=$1 reason=$2
  printf '%s\tnot run, %s\t0\n' "$name" "$reason" >> "$out/runs.tsv"
  echo "=== $name: not run, $reason"
}

# SYNTHESIS, THEN PLACE AND ROUTE
# Synthesis of both variants and of the shell takes three cores, then the
# four seeds of each variant run side by side with one core for each nextpnr.
implementation() {
  if ! run synth make -j3 BUILD="$build" synth; then
    for variant in a b; do
      for seed in 1 2 3 4; do skip "pnr-$variant-seed$seed" "no synthesis"; done
      skip "bitstream-$variant" "no synthesis"
    done
    return
  fi
  local pids=()
  for variant in a b; do
    for seed in 1 2 3 4; do
      run "pnr-$variant-seed$seed" scripts/pnr.sh "$variant" "$seed" "$build" &
      pids+=($!)
    done
  done
  wait "${pids[@]}"

  # the committed seed's routed design is packed even when its timing fails
  for variant in a b; do
    if [ -f "$build/pnr/${variant}_seed1/hi_top.config" ]; then
      run "bitstream-$variant" ecppack --compress "$build/pnr/${variant}_seed1/hi_top.config" \
        "$out/hi_top_$variant.bit"
    else
      skip "bitstream-$variant" "seed 1 not routed"
    fi
  done
}

# MODEL, ENGINE RATE, PROTOCOL AND FOUR-STATE RUNS
# The engine rate's six parts come first, beside synthesis. Later runs take
# one or two cores beside the place and route.
models() {
  if [ "$inputs" = ok ]; then
    run rate-engine make "${made[@]}" BUILD="$build" JOBS=3 rate-engine
    run model-check-full make "${made[@]}" BUILD="$build" model-check-full
  else
    for name in rate-engine model-check-full; do skip $name "no corpus or model"; done
  fi
  run protocol-models make BUILD="$build" model
  run fourstate-netlist make -j2 BUILD="$build" fourstate-netlist
}

# TOP-LEVEL RUNS
# The steady-state, loss and 256-stream runs take one or two cores each.
top_level() {
  if [ "$inputs" != ok ]; then
    for name in bench-a bench-b rate-a rate-b loss full-b; do skip $name "no corpus or model"; done
    return
  fi
  local bench_a=ok bench_b=ok
  run bench-a make -C tests/top BUILD="$build/top" JOBS=3 "$build/top/obj/Vtb_top" || bench_a=failed
  run bench-b make -C tests/top BUILD="$build/top" JOBS=3 "$build/top/obj_b/Vtb_top" || bench_b=failed
  run rate-a make "${made[@]}" BUILD="$build" JOBS=3 rate-a
  run rate-b make "${made[@]}" BUILD="$build" JOBS=3 rate-b
  if [ $bench_a = ok ]; then
    run loss make -C tests/top BUILD="$build/top" JOBS=2 loss
  else
    skip loss "no top-level bench of A"
  fi
  if [ $bench_b = ok ]; then
    run full-b make -C tests/top BUILD="$build/top" full-b
  else
    skip full-b "no top-level bench of B"
  fi
}

summary() {
  echo
  echo "RELEASE RUNS"
  printf '%-20s %-42s %s\n' run status "wall time"
  local name status seconds state
  while IFS=$'\t' read -r name status seconds; do
    case $status in
      0) state=pass ;;
      [0-9]*) state="FAIL (exit status $status)" ;;
      *) state="FAIL ($status)" ;;
    esac
    printf '%-20s %-42s %d min %02d s\n' "$name" "$state" $((seconds / 60)) $((seconds % 60))
  done < "$out/runs.tsv"
  echo "$(wc -l < "$out/runs.tsv") runs, $(awk -F'\t' '$2 != "0"' "$out/runs.tsv" | wc -l) failed," \
    "$((SECONDS / 60)) min in all"
}

release() {
  # INPUTS
  # The corpora and the model are made once. Every later make is given -o
  # for them, so that runs side by side never rewrite files that others read.
  inputs=ok
  run inputs make BUILD="$build" corpus corpus-full refmodel || inputs=failed
  made=(-o corpus -o corpus-full -o refmodel)

  implementation &
  local lanes=($!)
  models &
  lanes+=($!)
  top_level &
  lanes+=($!)
  wait "${lanes[@]}"

  # FULL CORPUS AT THE TOP LEVEL
  # Twelve parts side by side, so it waits for the place and route.
  if awk -F'\t' '$1 == "bench-a" && $2 == "0" {found = 1} END {exit !found}' "$out/runs.tsv"; then
    run top-full make -C tests/top BUILD="$build/top" full
  else
    skip top-full "no top-level bench of A"
  fi

  summary | tee "$out/summary.txt"
  ! awk -F'\t' '$2 != "0" {found = 1} END {exit !found}' "$out/runs.tsv"
}

release 2>&1 | tee "$out/release.log"
exit "${PIPESTATUS[0]}"
