#!/bin/bash
# Every CI stage in turn, each timed; the closing line counts the stages.
set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($seconds s), last lines of $build/ci/$name.log:"
    tail -40 "$build/ci/$name.log"
  fi
}

stage() {
  local name=$1
  shift
  local start=$SECONDS status=0
  echo "=== $name: $*"
  "$@" > "$build/ci/$name.log" 2>&1 || status=$?
  record "$name" $status $((SECONDS - start))
}

background() {
  local name=$1
  shift
  echo "=== $name: $* (in the background)"
  "$@" > "$build/ci/$name.log" 2>&1 &
  eval "pid_$name=$!"
}

collect() {
  local name=$1 status=0
  local pid_var="pid_$name"
  wait "${!pid_var}" || status=$?
  record "$name" $status $((SECONDS - start_all))
}

# TOOLS
for tool in yosys yosys-config nextpnr-ecp5 verilator iverilog python3 g++ make; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
start_all=$SECONDS

# synthesis and the planted faults run beside the other stages
background synth make -j3 BUILD="$build" synth
background mutants make BUILD="$build" mutants

stage pins make BUILD="$build" pins
stage hold-probe flow/hold_probe/run.sh "$build"
stage docs make BUILD="$build" docs
stage lint make BUILD="$build" lint
stage rdc make BUILD="$build" rdc
stage model-check make BUILD="$build" model-check
stage unit env BUILD="$build" scripts/test_stages.sh unit
stage top-sim env BUILD="$build" scripts/test_stages.sh top-sim
grep -hE "^(known miss|listed as a known miss)" "$build/ci/unit.log" "$build/ci/top-sim.log" || true

collect synth
stage pack make BUILD="$build" pack
tail -4 "$build/ci/pack.log"
collect mutants
grep -E '^row|^planted' "$build/ci/mutants.log" || true

echo "stages failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
